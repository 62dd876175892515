# Settings of the router for every layout stage, the ECO and the agreement run

# Sign-off times each input arc of a gate on its own table, also where one
# net drives several inputs. The router's default adds a joint-switching term
# there, which read register paths through OA332x1 and similar gates up to
# 12 ps slower than sign-off.
set_joint_inputs 0

# The tree builds a latency set on a clock pin as skew on purpose and then
# removes it, which is how the macros are clocked ahead of the registers.
set ::clock_tree_options {-latency_as_skew}
