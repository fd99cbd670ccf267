.. =====================================================================
.. README.rst   layout runs of the partition and the top
.. =====================================================================

==========================================
Layout runs
==========================================

The layout runs are listed below in the order in which they were made. Slacks
are at the SS corner with the scan flops, clock gates, 5 % derates and the
locked uncertainty, on estimated wires after detailed placement and with
``scan_en`` held low, unless a note says otherwise. Hold is read on ideal
clocks before the tree and only shows that no path is far off. The target
is a worst setup slack no worse than -56 ps at both levels.

=====  =======  ======================  ========  =========  ========  ==================  =========  =========================
Run    Level    Stage reached           WNS (ps)  TNS (ns)   Hold      Global route        Util. (%)  Note
=====  =======  ======================  ========  =========  ========  ==================  =========  =========================
p1     part     detailed placement      0         0          -9.5      no overflow         85.5       ``scan_en`` timed
p2     part     trial: routed           -3.8      ..         +10.0     0 violations        87         Partition density trial
p3     part     detailed placement      0         0          -9.3      no overflow         85.3       worst +38.5
t1     top      detailed placement      -372.5    -33.3      -7.2      15 tracks over      81         ``scan_en`` timed
t2     top      global placement        ..        ..         ..        ..                  ..         fences in all bands
t3     top      detailed placement      -1106.4   -497.2     -7.2      21 % of die > 100   82         fences west, east
t4     top      detailed placement      ..        ..         ..        ..                  ..         partial channels
t5     top      detailed placement      -874.2    -93.6      -7.2      3.8 % of die > 100  82         Top placement
t6     top      detailed placement      -1533.5   -125.7     -7.2      8.9 % of die > 100  82         broadcast fence
=====  =======  ======================  ========  =========  ========  ==================  =========  =========================

Run t2 stopped in global placement (GPL-0301), and run t4 in the placement
check, with taps outside their rows. All partition runs used the netlist of
53,600 cells, and all top runs that of 41,851 cells with the partition views
of the run before.
