set constraint_mode func

# The flow reads a copy of this file from its results folder, so fall back to the project root.
set common [file join [file dirname [info script]] common.sdc]
if {![file exists $common]} {
  set common constraints/common.sdc
}
source $common
