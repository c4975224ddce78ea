# -----------------------------------------------------------------------------
# picture.tcl  Small layout picture from a DEF
# -----------------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_32x46.lef
read_lef $platform_dir/lef/fakeregfile_64x64.lef
read_def $::env(PICTURE_DEF)

# Cells and signal wires are under a pixel at this size, so the picture
# shows the placement density with the routed clock trees over it, and the
# macros, pins and the notch's blockage. Display controls work only with the
# viewer started, which save_image alone does not.
set drawing {
  gui::fit
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
  exit
}
gui::show $drawing false
