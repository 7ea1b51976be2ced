# a DEF into a database with the views it was made with, so that a layout whose macros the current
# configuration lacks can still be read
set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro [split $::env(DEF_MACROS) " "] {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(DEF_IN)
write_db $::env(DB_OUT)
