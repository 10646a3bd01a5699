# the 1 GHz grade's cluster, over the release's settings

# clock tree
# at 1 GHz the port inputs have 357 ps inside the cluster. Their budgets count from the
# register nearest the mean clock arrival, which the constraints choose when read, so they
# are read again on estimated wires; and hold repair keeps setup slack on them
set reread_constraints 1
set hold_repair_options {-setup_margin 20}

# views
# a reset input's setup arc credits the clock latency of the registers it reaches, which
# the constraints' bound on that input leaves out, so the views read it hundreds of ps
# better than flat timing does; the arcs are moved by that latency
set bounded_reset_inputs {rst_n presetn}
