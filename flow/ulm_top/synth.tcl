# Yosys synthesis of the top: the common steps, with row stages kept apart and the blocks' parameters dropped
yosys -import

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set out_dir $::env(OUT_DIR)
set top $::env(TOP)
set period_ps $::env(CORE_PERIOD_PS)

# Liberty at SS, RVT first
set cell_libs {}
foreach vt $::env(SYNTH_VT) {
  set tag [string map {VT ""} $vt]
  foreach group {AO INVBUF OA SIMPLE} {
    set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
    lappend cell_libs $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_${date}.lib.gz
  }
  lappend cell_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set seq_lib $lib_dir/asap7sc7p5t_SEQ_[lindex $::env(SYNTH_VT) 0]_SS_nldm_220123.lib

foreach lib $cell_libs {
  read_liberty -lib $lib
}

# Macros stay black boxes
foreach macro $::env(MACROS) {
  read_liberty -lib $lib_dir/$macro.lib
}

# Sources
set files [split [string trim [read [open $::env(FILE_LIST)]]] "\n"]
set blocks {}
foreach block [expr {[info exists ::env(BLOCKS)] ? $::env(BLOCKS) : ""}] {
  lappend blocks --blackboxed-module $block
}
read_slang --top $top {*}$blocks {*}$files
hierarchy -check -top $top

synth -top $top -flatten -run :fine

# Pipeline and synchronizer stages (ulm_row_pipe, ulm_sync) sit at set places along the row:
# equal ones of different instances would otherwise merge into one flop that spans the die
memory_map
setattr -set keep 1 t:$*dff* c:*.stage* %i
opt -purge

# Parallel-prefix adders
# The stock map gives ripple carries, and the sequence and credit counters
# then take over 30 levels; Kogge-Stone keeps a 16-bit sum near six.
techmap -map +/techmap.v -map +/choices/kogge-stone.v
synth -top $top -run fine:check

# Registers keep the names of the RTL variables that they drive
splitnets
yosys rename -wire t:*DFF*

# Flops with a scan twin only; DFFHQx4 and the low-active ones have none
set dont_use {}
foreach cell $::env(DONT_USE) {
  lappend dont_use -dont_use $cell
}
dfflegalize -cell {$_DFF_P_} 01 -cell {$_DFF_PN0_} 01 -cell {$_DFF_PN1_} 01 \
  -cell {$_DFFE_P?_} 01 -cell {$_SDFF_P??_} 01 -cell {$_SDFFE_P???_} 01

# Synchronous reset as one AND or OR gate in front of D
# Left to ABC, the reset is folded into the data cone, and a counter bit can end up with
# D built from QN and its inverse, which a four-state simulation leaves unknown however
# long the reset is held. The reset gates are mapped apart from the rest of the logic, so
# that a reset always sets D. An enable that gates a reset has been folded into that
# reset by dfflegalize.
set reset_map [open $out_dir/sync_reset_map.v w]
puts $reset_map {
(* techmap_celltype = "$_SDFF_PN0_ $_SDFF_PN1_ $_SDFF_PP0_ $_SDFF_PP1_" *)
module sync_reset_flop (input C, R, D, output Q);
  parameter _TECHMAP_CELLTYPE_ = "";
  localparam ACTIVE_HIGH = _TECHMAP_CELLTYPE_[23:16] == "P";
  localparam VALUE = _TECHMAP_CELLTYPE_[15:8] == "1";
  wire reset, next;
  \$_DFF_P_ _TECHMAP_REPLACE_ (.C(C), .D(next), .Q(Q));
  generate
    if (ACTIVE_HIGH == VALUE) assign reset = R;
    else \$_NOT_ polarity (.A(R), .Y(reset));
    if (VALUE) (* sync_reset *) \$_OR_ gate (.A(D), .B(reset), .Y(next));
    else (* sync_reset *) \$_AND_ gate (.A(D), .B(reset), .Y(next));
  endgenerate
endmodule

(* techmap_celltype = "$_SDFFE_PN0P_ $_SDFFE_PN1P_ $_SDFFE_PP0P_ $_SDFFE_PP1P_ $_SDFFE_PN0N_ $_SDFFE_PN1N_ $_SDFFE_PP0N_ $_SDFFE_PP1N_" *)
module sync_reset_enable_flop (input C, R, E, D, output Q);
  parameter _TECHMAP_CELLTYPE_ = "";
  localparam ACTIVE_HIGH = _TECHMAP_CELLTYPE_[31:24] == "P";
  localparam VALUE = _TECHMAP_CELLTYPE_[23:16] == "1";
  localparam ENABLE_HIGH = _TECHMAP_CELLTYPE_[15:8] == "P";
  wire data, reset, next;
  \$_DFF_P_ _TECHMAP_REPLACE_ (.C(C), .D(next), .Q(Q));
  \$_MUX_ hold (.A(ENABLE_HIGH ? Q : D), .B(ENABLE_HIGH ? D : Q), .S(E), .Y(data));
  generate
    if (ACTIVE_HIGH == VALUE) assign reset = R;
    else \$_NOT_ polarity (.A(R), .Y(reset));
    if (VALUE) (* sync_reset *) \$_OR_ gate (.A(data), .B(reset), .Y(next));
    else (* sync_reset *) \$_AND_ gate (.A(data), .B(reset), .Y(next));
  endgenerate
endmodule
}
close $reset_map
techmap -map $out_dir/sync_reset_map.v
select -assert-none {t:$_SDFF*}
opt_merge {t:$_NOT_}

# Other enables as a hold multiplexer
dfflegalize -cell {$_DFF_P_} 01 -cell {$_DFF_PN0_} 01 -cell {$_DFF_PN1_} 01
dfflibmap -liberty $seq_lib {*}$dont_use
opt_clean

# Logic for the core period; liberty list carries every allowed Vt
set abc_libs {}
foreach lib $cell_libs {
  lappend abc_libs -liberty $lib
}
abc -D $period_ps {*}$abc_libs {*}$dont_use * a:sync_reset %d

# Reset gates on their own
abc -D $period_ps {*}$abc_libs {*}$dont_use a:sync_reset
opt_clean -purge

# Hardened blocks' instances carry their default parameters, which OpenROAD's netlist reader refuses
foreach block $::env(BLOCKS) {
  tee -q -o $out_dir/block_cells.il dump t:$block
  set dump [open $out_dir/block_cells.il]
  set names {}
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} [read $dump]] {
    lappend names $name
  }
  close $dump
  foreach name [lsort -unique $names] {
    setparam -unset $name t:$block
  }
}

set tag [string map {VT ""} [lindex $::env(SYNTH_VT) 0]]
setundef -zero
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$tag H -locell TIELOx1_ASAP7_75t_$tag L
opt_clean -purge

tee -o $out_dir/synth_stat.txt stat -top $top {*}$abc_libs
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
