# Picture of a saved stage from its DEF: IMAGE, IMAGE_WIDTH, STAGE_DEF
source flow/lib/common.tcl

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lefs $platform_dir
read_def $::env(STAGE_DEF)

# Cell outlines, macros and blockages: the nets, the grid and the rails would cover them
save_image -width $::env(IMAGE_WIDTH) -display_option {Nets/* false} $::env(IMAGE)
