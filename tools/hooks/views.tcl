# Before the timing views of a block: plain tables, without the sign-off aim that its
# database keeps

set_signoff_aim -off

# Inputs of a gate that carry one signal are timed one by one, as flat timing does. Timed as
# switching together, the enable and its complement at a hold mux give a faster early slew
# than any single arc, and the APB hold figures came out 5 ps tighter than flat at slow.
set_joint_inputs 0
