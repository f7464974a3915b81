# Kit views at one corner, and the verdict line of each check

set corner $::env(CORNER)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# The kit's cells first, so that the session is in ps and fF
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}

# The SRAM has only a typical view; the SDC derates it
read_liberty $lib_dir/fakeram_256x64.lib

proc need_file {path} {
  if {![file readable $path]} {
    error "missing input $path"
  }
  return $path
}

# One line 'NAME: PASS|FAIL figure' closes the report; a failure stops the session with a non-zero code
proc verdict {name pass figure} {
  set line [format "%s: %s %s" $name [expr {$pass ? "PASS" : "FAIL"}] $figure]
  set file [open $::env(REPORT) a]
  puts $file $line
  close $file
  puts $line
  if {!$pass} {
    exit 1
  }
}
