# ============================================================================
# synth.tcl : gatesyn synthesis of the odc block
# ============================================================================
# Words: out=FOLDER reports=FOLDER sdc=FILE sources=LIST [lanes=N] [defines=NAME,..]

foreach word $argv {
  lassign [split $word =] key value
  set option($key) $value
}
set out_dir  $option(out)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner   slow_1p08V_125C
set defines  {}
if {[info exists option(defines)] && $option(defines) ne ""} {
  set defines [split $option(defines) ,]
}

# The derivative's FFT strips are the 64-word two-port macro
set strip_memory RM_IHPSG13_2P_256x32_c2_bm_bist
if {"ODC_STRIP64" in $defines} {
  set strip_memory RM_IHPSG13_2P_64x32_c2
}
set memories [list RM_IHPSG13_1P_256x32_c2_bm_bist $strip_memory RM_IHPSG13_1P_64x64_c2_bm_bist]

# ----------------------------------------------------------------------------
# Libraries and layout views
# ----------------------------------------------------------------------------
# Cells first, since the first library sets the time unit
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
foreach memory $memories {
  read_liberty $sram_dir/lib/${memory}_$corner.lib
}

# The technology LEF gives real wire loads in place of the library's wire-load model
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach memory $memories {
  read_lef $sram_dir/lef/$memory.lef
}

set_thread_count 8

# ----------------------------------------------------------------------------
# Cells kept out of the netlist
# ----------------------------------------------------------------------------
# Scan flops come in after the floorplan. Latches, tri-states and the plain
# clock gate have no place in this design, and the instantiated scan clock
# gate is kept as written.
set_dont_use {
  sg13g2_sdf*
  sg13g2_dl*
  sg13g2_lgcp_1
  sg13g2_slgcp_1
  sg13g2_sighold
  sg13g2_ebufn_*
  sg13g2_einvn_*
  sg13g2_dfrbp_2
  sg13g2_antennanp
  sg13g2_fill_*
  sg13g2_decap_*
}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
set sources {}
set list_file [open $option(sources)]
foreach line [split [read $list_file] \n] {
  if {[string trim $line] ne ""} {
    lappend sources [string trim $line]
  }
}
close $list_file

foreach define $defines {
  read_rtl -define $define
}
if {[info exists option(lanes)] && $option(lanes) ne ""} {
  read_rtl -top odc -parameter LANES=$option(lanes) {*}$sources
} else {
  read_rtl -top odc {*}$sources
}

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
# Every register of the RTL stays under its own name and polarity, so the
# flow's scan swap and the equivalence check find them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Constraints and build
# ----------------------------------------------------------------------------
read_sdc -read_dir /opt/signoff $option(sdc)

synthesize -stages $out_dir/stages

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------
set report_dir $option(reports)
file mkdir $report_dir
report_results                > $report_dir/synth_results.rpt
report_cell_usage -flat       > $report_dir/synth_cell_usage.rpt
report_checks -path_count 20  > $report_dir/synth_paths.rpt

# Cell classes from the usage table (count, area, cell)
set classes {macros buffers inverters flops clock_gates ties logic}
foreach class $classes {
  set count($class) 0
  set area($class)  0.0
}
set usage [open $report_dir/synth_cell_usage.rpt]
foreach line [split [read $usage] \n] {
  if {![regexp {^\s*(\d+)\s+([\d.]+)\s+(sg13g2_\S+|RM_\S+)$} $line -> number cell_area cell]} continue
  switch -glob $cell {
    RM_IHPSG13_*    { set class macros }
    sg13g2_buf_*    { set class buffers }
    sg13g2_inv_*    { set class inverters }
    sg13g2_*df*     { set class flops }
    sg13g2_*lgcp*   { set class clock_gates }
    sg13g2_tie*     { set class ties }
    default         { set class logic }
  }
  incr count($class) $number
  set area($class) [expr {$area($class) + $cell_area}]
}
close $usage

set summary [open $report_dir/synth_cells.rpt w]
set cells 0
set cell_area 0.0
foreach class $classes {
  puts $summary [format "%-26s %8d %12.1f" $class $count($class) $area($class)]
  if {$class ne "macros"} {
    incr cells $count($class)
    set cell_area [expr {$cell_area + $area($class)}]
  }
}
set plain [expr {$cells - $count(buffers) - $count(inverters)}]
puts $summary [format "%-26s %8d %12.1f" "standard cells" $cells $cell_area]
puts $summary [format "%-26s %8d" "without buffers, inverters" $plain]
close $summary

write_netlist -flat $out_dir/odc.v
