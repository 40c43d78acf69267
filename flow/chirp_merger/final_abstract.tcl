# Chirp merger database on the partition's routed abstract

# Reads the final DEF against the kit's LEFs and the partition's hand-off
# abstract, so that the database holds the partition as it is signed off.
# Obstructions of a macro in a database can be added to but not removed,
# and a top built on the tree database's abstract holds those beside the
# routed abstract's, which the ECO added.
set_thread_count $::env(THREADS)
set platform $::env(PLATFORM_DIR)

# Read the kit's and the partition's abstracts
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(ASAP7_USE_VT) {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $::env(LEVEL_BUILD)/lane/chirp_lane.lef

# Read the layout and save it
read_def $::env(STAGE_INPUT)
set master [[ord::get_db] findMaster chirp_lane]
puts "8_final: partition abstract with [llength [$master getObstructions]] obstructions"
write_db $::env(STAGE_OUTPUT)
