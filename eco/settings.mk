# Settings of the ECO level

# Each new flip-flop joins the chain of its nearest flop on its clock, not the shortest chain,
# so the chains may differ by up to the ECO's 23 new flops.
export SCAN_BALANCE = 25
