# Timer settings of laypnr for the flat readings

# Time the inputs of a gate one by one
# laypnr adds a delay where several inputs of a gate may switch together, but only to cells below
# a hierarchy instance, and sign-off's timer has no such term. Left on, it made four rotator cells
# of each partition 8 to 13 ps slower in the flat reading than in the partition's own timing.
set_joint_inputs 0
