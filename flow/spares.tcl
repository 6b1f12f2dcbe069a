# SPARE FLIP-FLOPS
# Spare flip-flops have their clock pins tied, so the clock reports leave them out
proc register_clock_pins {} {
  set pins {registers {} srams {}}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[string match spare_* [$inst getName]]} {
      continue
    }
    dict lappend pins [expr {[[$inst getMaster] isBlock] ? "srams" : "registers"}] $pin
  }
  return $pins
}
