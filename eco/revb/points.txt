# Register inputs that the derivation takes as changed, although its random
# values show no difference, because the change needs a state that they
# almost never give.
#
# The alignment round ends without a skew error when a lock falls in the
# window's last cycle, which needs all 16 streams locked at once.
u_rx.u_align.skew_error_event$_SDFF_PP0_ D
