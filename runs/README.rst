Runs
====

runs.csv has one row for each run of the flow that decided something. Timing
is setup at the slow corner, with ideal clocks until the clock tree is
built. Cell area is that of the standard cells without taps, and
utilization counts cells, taps and macros over the core. An empty field was
not measured at that stage. Each row names the record that gives the cause,
the fix and the report lines.

From route_1 on, the layouts are routed to GDS. Their WNS is the flow's
final worst setup slack at SS with the extracted parasitics, hold is the
worst TT hold slack of the project's hold record unless the row says
otherwise, overflow counts tracks over the real capacity of the global
route (each such run had some 700 to 900 gcell edges above the capacity
after the 25% layer adjustment, all with free tracks), and DRC counts the
router's violations after detailed routing.
