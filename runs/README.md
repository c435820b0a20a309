# Runs

One row per run that decided something; the record of each is the file named in its row.
Slack is the byte clock's at the slow corner (5% derates, 3% uncertainty), in ns, with ideal
clocks before the clock tree. Area is standard-cell area.

| Run | Commit | Stage reached | WNS | TNS | Hold | Overflow | DRC | Area | Record |
|---|---|---|---|---|---|---|---|---|---|
| First synthesis, FIFO depth 16 and 32 | cfb532c | synthesis | -1.30 (estimate) | -38.4 | n/a | n/a | n/a | 30,744 and 32,228 cells | [synth_first.rst](synth_first.rst) |
| First pass, trial floorplan | 4d51b47 | first global route | +0.435 placed, -1.832 routed | -61.5 routed | -0.717 (no tree) | 170,239 | not run | 0.81 mm2 | [flow_first_pass.rst](flow_first_pass.rst) |
| CI checks shown failing | 4d51b47 | placement | | | | | | | [flow_ci_checks.rst](flow_ci_checks.rst) |
