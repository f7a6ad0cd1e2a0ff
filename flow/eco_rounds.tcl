# Clean-up rounds beyond the fourth
# They run only while the round before left something (flow/flow.mk), with driver buffers and the
# same unlock radius as the third and fourth. They are kept out of settings.tcl, which every stage
# reads, so that adding them leaves the earlier stages' databases current.
lappend eco_drive_rounds 8_eco5 8_eco6
dict set eco_unlock_radius 8_eco5 4
dict set eco_unlock_radius 8_eco6 4

# Strings of this many resizer buffers or more are taken out before and after each setup repair
set eco_chain_length 4

# Rounds of diodes, each followed by a detailed route. Runs eco2-2 and eco3-2 each ended with one net
# over the ratio after the two rounds that settings.tcl gives, each a net that the round had rerouted.
set eco_antenna_rounds 3

# Useful skew bounds hold only at a register's inputs with less setup slack than this at the slow
# corner (ns); the hold repair after it delays the others
set eco_skew_hold_room 1.0
