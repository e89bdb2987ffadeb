# Timer settings of the tile's timing views

# Time each input of a gate on its own
# laypnr lets the inputs of a gate that carry one signal switch together,
# which shortens early paths. Flat timing in sta does not, and with it the
# capture view asked 10.3 ps more hold at evt_valid than flat timing at SS.
set_joint_inputs 0
