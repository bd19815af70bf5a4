# PADDING OF WIDE-INPUT CELLS
# The three-by-three and-or and or-and cells of width x1 put eight pins on M1 within a few
# tracks. On the 32-entry layout the detailed router left its last faults on M2 over them
# ("more nets than tracks"; OA331, OA332, AO331 and AO332 x1 under 15 of the 16 places it
# named). One free site on each side gives their pins M2 tracks of their own. Padding is a
# setting of the session, so every stage that legalizes cells sources this file.
set padded_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(AO|OA)33[123]x1_ASAP7_75t_(R|L|SL)$} [$master getName]]} {
      lappend padded_masters [$master getName]
    }
  }
}
if {[llength $padded_masters] == 0} {
  utl::error FLW 950 "No wide-input cell found to pad."
}
set_placement_padding -masters $padded_masters -left 1 -right 1
utl::report "Padding one site on each side of [llength $padded_masters] wide-input cell masters"
