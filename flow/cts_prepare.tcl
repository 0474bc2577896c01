# Heathfield clock tree set-up

# Take the macros' clock pins off the clock net, so that the tree builder gives them no tree of their own.
# They are hung on the register tree once it is built.
global heathfield_macro_clocks
set heathfield_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach name {rclk wclk} {
    set iterm [$inst findITerm $name]
    lappend heathfield_macro_clocks [list [$inst getName] $name [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::info FLW 985 "[llength $heathfield_macro_clocks] macro clock pins taken off the clock net for the tree."
