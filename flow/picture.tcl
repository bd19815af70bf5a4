# LIBRARY VIEWS
set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/fakeram_256x64.lef
read_lef $platform/fakeram_256x128.lef
read_def $::env(PICTURE_DEF)

# VIEW
# For the placement the rails and the M8 and M9 mesh are hidden, so that cells, macros,
# pins and the macro straps show. PICTURE_HIDDEN names other layers to hide: the routed
# view hides only the mesh, so that the signal and clock wires show.
set hidden_layers {M1 M2 M3 M8 M9 V0 V1 V2 V3 V4 V5 V6 V7 V8}
if {[info exists ::env(PICTURE_HIDDEN)]} {
  set hidden_layers $::env(PICTURE_HIDDEN)
}
set hidden {}
foreach layer $hidden_layers {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -width 1000 {*}$hidden $::env(PICTURE_PNG)
