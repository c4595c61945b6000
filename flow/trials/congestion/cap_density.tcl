# Put density caps into a floorplan database for a placement trial
#
#   IN_ODB=2_floorplan.odb OUT_ODB=2_floorplan.odb CAP=channels|mouth \
#     MACRO_CHANNEL_DENSITY=30 MACRO_CHANNEL_STRIP=16 MACRO_CHANNEL_MOUTH=24 \
#     openroad -exit -no_init cap_density.tcl
#
# channels: every 64x256 macro's pin channel and mouth (channel_density.tcl)
# mouth: posterior bank 0's mouth alone, x = 225 to 289 um, y = 55.5 to 79.5 um
# The flow's place_checks.tcl takes the caps off after global placement, since
# the detailed placer stops on them.
read_db $::env(IN_ODB)
source [file join [file dirname [info script]] channel_density.tcl]
if {$::env(CAP) eq "channels"} {
  cap_channel_density
} else {
  create_blockage -region {225.04 55.54 289.04 79.54} -max_density $::env(MACRO_CHANNEL_DENSITY)
}
write_db $::env(OUT_ODB)
