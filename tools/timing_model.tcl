# the sign-off timer takes the inputs of a gate that carry one net one at a time; the router's timer
# takes them as switching together unless told, which gave the models up to 19 ps more hold
set_joint_inputs 0
