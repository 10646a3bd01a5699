# release 1.1's cluster, over the release's settings; its layout is release 1.0's

# views
# a reset input's setup arcs credit the clock latency of the registers it reaches, which
# the constraints' bound on that input leaves out, so the views read rst_n and presetn
# hundreds of ps better than flat timing does; the arcs are moved by that latency, as the
# 1 GHz grade's are
set bounded_reset_inputs {rst_n presetn}
