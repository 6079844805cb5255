# Picture of one stage from its DEF, cells and macros without the grid's wires
foreach lef $env(LEF_FILES) {
  read_lef $lef
}
set stage_dir $env(BUILD_DIR)/$env(STAGE)
read_def $stage_dir/pnt.def
save_image -resolution 0.25 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $stage_dir/pnt.png
