yosys -import
lassign $argv root level directories out
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries [glob $platform/*_RVT_SS_nldm_2*.lib*]
set sequential [glob $platform/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib]

foreach library [concat $libraries [glob $platform/fakeram_256x64.lib]] {
  read_liberty -lib $library
}
set files [glob $root/rtl/common/*.sv]
foreach directory [split $directories ,] {
  lappend files {*}[glob $root/rtl/$directory/*.sv]
}
read_slang --top $level {*}[lsort $files]
hierarchy -top $level

# a hardened partition stays a box at the level above
if {$level ne "prstx_lane" && "lane" in [split $directories ,]} {
  blackbox prstx_lane
}
synth -top $level -flatten -run begin:fine
synth -run fine:check
dfflibmap -liberty $sequential
set mapping {}
foreach group {SIMPLE INVBUF AO OA} {
  lappend mapping -liberty [lindex [glob $platform/asap7sc7p5t_${group}_RVT_SS_nldm_2*.lib*] 0]
}
# a plain mapping serves: the netlist is for reading the constraints, not for timing
abc -script {+strash;map} {*}$mapping
opt_clean -purge
stat
write_verilog -noattr $out
