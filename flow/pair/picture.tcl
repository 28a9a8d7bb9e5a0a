# DESIGN
set lef_folder $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_folder/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $lef_folder/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(BLOCK_LEF)
read_def $::env(DEF)

# PICTURE
# The chip grid's straps stay in view over the two blocks and the tap strip.
gui::set_display_controls "Instances/Physical/*" visible false
save_image -resolution 0.5 $::env(IMAGE)
