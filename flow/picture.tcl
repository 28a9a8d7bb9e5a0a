# DESIGN
set lef_folder $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_folder/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $lef_folder/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_folder/fakeram_256x64.lef
read_lef $lef_folder/fakeram7_64x256.lef
read_def $::env(DEF)

# PICTURE
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -resolution 0.3 $::env(IMAGE)
