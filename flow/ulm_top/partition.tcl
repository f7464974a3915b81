# Views of the hardened partition: LEF abstract and the SS timing model
read_lef $::env(VIEWS)/$::env(PARTITION).lef
read_liberty $::env(VIEWS)/$::env(PARTITION)_SS.lib
