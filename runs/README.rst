Runs
====

runs.csv has one row for each run of the flow that decided something. Timing
is setup at the slow corner, with ideal clocks until the clock tree is
built. Cell area is that of the standard cells without taps, and
utilization counts cells, taps and macros over the core. An empty field was
not measured at that stage. Each row names the record that gives the cause,
the fix and the report lines.
