set results $env(RESULTS)
source flow/$env(DESIGN).tcl

read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach lef $MACRO_LEFS {
  read_lef $lef
}
read_def $results/$env(STAGE).def

# Cells, macros, keep-outs and pins, without the rails and the power grid,
# which would cover them. At 0.1 um a pixel every row of cells shows.
set die [[ord::get_db_block] getDieArea]
set width [expr {int([$die dx] / [[ord::get_db_block] getDbUnitsPerMicron] / 0.1)}]
save_image -width $width \
  -display_option {Layers/M1 false} -display_option {Layers/M2 false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $results/$env(STAGE).png
