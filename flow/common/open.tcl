# Open a checkpoint with the timing views of each corner (set checkpoint and corners first)
source flow/common/platform.tcl
source flow/common/reports.tcl
set_thread_count 4

define_corners {*}$corners
source $platform_dir/liberty_suppressions.tcl
foreach corner $corners {
  foreach lib [concat $cell_libs($corner) [macro_libs $corner]] {
    read_liberty -corner $corner $lib
  }
}
read_db $checkpoint
set_dont_use $dont_use_everywhere

# Wire estimates before routing: the platform's layer values, with clock nets on M5
# (the platform's clock figure of 51 ohm/um is nearly three times M5's 19)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
