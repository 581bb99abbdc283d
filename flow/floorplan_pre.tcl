# Floorplan settings

# The floorplan's first timing repair runs before any stage bars cells, so bar them here too.
set_dont_use $::env(DONT_USE_CELLS)

# Keep every register through the dead-logic sweep that follows, since the equivalence checks
# pair registers one to one with the RTL. Registers of row 1's retirement that feed only logic
# without loads went there; scan then joins them to a chain. The scan swap releases them.
set ::hhd_kept_registers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst findITerm CLK] ne "NULL" && ![string match ICG* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend ::hhd_kept_registers [$inst getName]
  }
}
puts "Kept [llength $::hhd_kept_registers] registers through the dead-logic sweep"
