# Abstract and logical netlist of the routed block
source flow/scripts/common.tcl
set views $::env(VIEWS_DIR)
read_stage 6_final
set block [ord::get_db_block]

# The clock ports are marked as clocks for the top's tools.
foreach name {dsp_clk orx_clk hclk scan_clk} {
  [$block findBTerm $name] setSigType CLOCK
}

# The tool obstructs the whole bounding box, which scripts/views_lef.py
# cuts to the L.
write_abstract_lef -bloat_occupied_layers $views/orx_cal.abstract
set outline [open $views/orx_cal.outline w]
puts $outline "[$block getDbUnitsPerMicron] [polygon_points [$block getDieAreaPolygon]]"
close $outline

# Netlist without the physical-only cells, found by master class. The
# flow's own 6_final.v holds them.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $views/orx_cal.v
