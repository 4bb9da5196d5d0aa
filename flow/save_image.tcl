# Picture of a saved stage from its DEF: IMAGE, IMAGE_WIDTH, STAGE_DEF, and BLOCK_LEFS at the top
source flow/lib/common.tcl

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set block_lefs [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : {}}]
read_lefs $platform_dir $block_lefs
read_def $::env(STAGE_DEF)

# Cell outlines, macros and blockages: the nets, the grid and the rails would cover them
save_image -width $::env(IMAGE_WIDTH) -display_option {Nets/* false} $::env(IMAGE)
