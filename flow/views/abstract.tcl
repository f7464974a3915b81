# LEF abstract of the partition
set_thread_count $::env(THREADS)
read_db $::env(PARTITION_ODB)

# Every layer that the partition uses is closed to the top, so the top crosses it on M7 only
write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/$::env(PARTITION).lef
