# timer settings of the sessions that write the block's timing models (make handoff)
# laypnr's timer takes the inputs of a gate that carry one net as switching together, and so gives such a
# gate a shorter early delay: at u_egress._04977_ (AO32x1, two inputs on one net) 7.6 ps shorter at SS. The
# sign-off and the project's flat timing of the models (OpenROAD) time those inputs one at a time, so the
# models are written the same way, or their hold checks ask for more than the flat block does.
set_joint_inputs 0
