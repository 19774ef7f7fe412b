# Synchronizer instances of prach, by module

set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set out_dir $::env(SYNTH_OUT_DIR)
file mkdir $out_dir

# Read the cells that the wrappers instantiate
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}

# Elaborate with the synchronizer modules kept as instances
set parameters {}
foreach {name value} $::env(SYNTH_PARAMETERS) {
  lappend parameters -parameter $name=$value
}
read_rtl -top $::env(SYNTH_TOP) {*}$parameters {*}$::env(SYNTH_SOURCES)
set modules {prach_sync prach_reset_sync}
set_keep_hierarchy {*}$modules
write_elaborated_rtl -keep_hier $out_dir/synchronizers.v

# List each kept instance with its module
# Instance names are the flattened names of the netlist, and a module with
# parameters is written under its name and a suffix.
set stream [open $out_dir/synchronizers.v]
set text [read $stream]
close $stream
set found {}
foreach line [split $text "\n"] {
  if {[regexp {^\s+([A-Za-z_][A-Za-z0-9_]*?)(__[0-9a-f]+)?\s+\\?(\S+)\s+\($} $line -> module suffix instance]} {
    if {$module in $modules} {
      lappend found "$instance $module"
    }
  }
}
if {![llength $found]} {
  error "synchronizers: no instance of $modules found"
}
set stream [open $out_dir/synchronizers.txt w]
puts $stream [join [lsort $found] "\n"]
close $stream
puts "synchronizers: [llength $found] instances listed in $out_dir/synchronizers.txt"
