set constraint_mode shift
# The 1.0 GHz grade: clk_core at 1000 ps in the functional mode.
set core_func_period 1000

# The flow reads a copy of this file from its results folder, so fall back to the project root.
set common [file join [file dirname [info script]] common.sdc]
if {![file exists $common]} {
  set common constraints/common.sdc
}
source $common
