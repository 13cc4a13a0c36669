# The standard cells' own warnings about their output pin groups say nothing
# of the block, and searches between the asynchronous clocks repeat that they
# have no common period. The SDF that is read back holds an unconditional
# IOPATH beside the conditional ones of each AO and OA cell, which matches no
# Liberty arc and is reported for every instance.
suppress_message STA 1212
suppress_message STA 1010
suppress_message STA 191

# LIBRARIES, DATABASE AND PARASITICS
foreach library $::env(HANDOFF_LIBERTY) { read_liberty $library }
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS
# The SDC counts port budgets from the mean clock arrival of the built tree.
set ::clock_tree_built 1
source $::env(HANDOFF_SDC)

# DERATED DELAYS
# write_timing_model sets the SDC's derates aside while it works, which left
# the arcs 5% short of sign-off's. The delays are therefore written out,
# scaled by the SDC's factors (early on the minimum, late on the maximum) and
# annotated back, so the model carries the sign-off derates in its delays.
set plain_sdf $::env(HANDOFF_WORK)/delays_$::env(HANDOFF_CORNER).sdf
set derated_sdf $::env(HANDOFF_WORK)/delays_$::env(HANDOFF_CORNER)_derated.sdf
write_sdf -no_timestamp -no_version -digits 6 $plain_sdf
puts [exec python3 $::env(HANDOFF_SCRIPTS)/derate_sdf.py --sdc $::env(HANDOFF_SDC) --sdf $plain_sdf --out $derated_sdf]
read_sdf $derated_sdf

# TIMING MODEL
set raw_model $::env(HANDOFF_WORK)/txd_$::env(HANDOFF_CORNER)_raw.lib
write_timing_model -library_name txd_$::env(HANDOFF_CORNER) -cell_name txd $raw_model
file delete $plain_sdf $derated_sdf

# OUTPUT LOAD
# The annotated arrivals already hold the SDC's output load, and a timer adds
# each output pin's capacitance (the block's own net) to the top's load, so the
# raw tables counted the top's load twice. Each table is moved back by the
# driver's delay over the SDC's load, so that it gives the flat arrival there.
puts [exec python3 $::env(HANDOFF_SCRIPTS)/anchor_outputs.py --sdc $::env(HANDOFF_SDC) --liberty $raw_model --out $::env(HANDOFF_MODEL)]
file delete $raw_model
