# Settings of the ECO level

# Each new flip-flop joins the chain of its nearest flop on its clock, not the shortest chain,
# so the chains may differ by up to the number of new flops (22).
export SCAN_BALANCE = 25
