# Parasitics of a routed database, in a session of its own.
#
# extract_parasitics reorders the wires of each net it reads (odb's
# orderWires) and leaves them so in the database. The detailed router's reader
# then pairs points of different paths into one diagonal segment and stops
# with DRT-1010 (run 38's first routed-database ECO: 60 nets, 1,823 nets so
# encoded after the extraction against none in the routed database). The ECO
# therefore reads these parasitics from a file and never extracts before its
# own detailed route.
source flow/libraries.tcl
source flow/parasitics.tcl

read_db $::env(EXTRACT_ODB)
source $platform_dir/setRC.tcl
file mkdir [file dirname $::env(EXTRACT_SPEF)]
write_corner_spefs $::env(EXTRACT_SPEF)
