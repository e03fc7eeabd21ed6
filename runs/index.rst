=========
Run table
=========

Each row is one run of the flow. Figures are at SS with the func constraints; setup slack is
worst negative slack (WNS) and total negative slack (TNS) on clk_link, with ideal clocks until the
clock tree exists. A dash means the run did not reach the stage that gives the figure.

====  =================================  ==========  ==========  ==========  =======  ========  ======  ===========  ================
run   description                        stage       WNS (ps)    TNS (ps)    hold     overflow  DRC     cells        std-cell area
====  =================================  ==========  ==========  ==========  =======  ========  ======  ===========  ================
01    first synthesis, depth 96          synthesis   \-          \-          \-       \-        \-      61,156       9,081 um2
01b   synthesis, depth 64                synthesis   \-          \-          \-       \-        \-      49,925       8,146 um2
02    first placement, depth 64          placement   -198.6      -35,825     \-       0         \-      61,722       9,553 um2 (swap)
03    placement after RTL path cuts      placement   -7.5        -13.5       \-       0         \-      62,292       9,679 um2 (swap)
04    back-end trial on run 02           groute      -554        -149,431    -63.0    0         \-      \-           11,153 um2
05    gate copies before the tree        cts         \-          \-          \-       \-        \-      \-           \-
06    tree and schedule on run 03        skew        -941.7      -321,898    -87.1    \-        \-      \-           \-
07    first full pass, frozen RTL        groute [1]  -7.2        -95.8       -8.0     0         \-      71,194       12,144 um2
08    global route, reduced capacity     groute      -49.3       -2,131.5    -25.1    0         \-      71,210       12,147 um2
09    first routed pass, whole sign-off  final [2]   -43.8       -1,017.5    -19.7    0         22,944  71,210       12,148 um2
10    open corridor, density 0.50        groute [3]  -138.6      -5,721.4    -49.7    0         \-      70,760       12,034 um2
11    closed corridor, stronger grid     groute      -53.7       -478.4      -20.8    0         \-      \-           12,161 um2
12    run 11 with SDFHx2 scan flops      repair      -2.5        -3.8        -2.4     0         \-      \-           12,408 um2
13    run 11, two router passes          final [4]   -68.1       -414.6      -24.4    0         2,736   71,499       12,162 um2
14    run 11, whole router (lost)        droute [5]  \-          \-          \-       0         2,736   \-           \-
15    rebuild, grid and groute repair    groute [6]  -11.8       -19.3       -61.1    0         23,317  \-           12,326 um2
16    run 15, two router passes, ECO     final [7]   0.0         0.0         -55.7    0         2,590   71,251       12,326 um2
17    gate copies cut at 60 um           groute      -166.2      -1,725.2    -116.8   0         \-      \-           12,436 um2
18    chains to macro clock pins         groute      -11.1       -24.7       -53.9    0         \-      \-           12,326 um2
19    run 18, two router passes, ECO     final [8]   0.0         0.0         -49.2    0         2,525   71,262       12,326 um2 [8]
20    ECO hold chains on run 16          eco [9]     \-          \-          \-       \-        \-      \-           \-
21    gate copies cut at wide gaps       repair      -9.2        \- [10]     -28.9    \-        \-      \-           \-
22    k-d gate copies, groute chains     groute      -92.5       -347.3      0.0      \- [11]   \-      \-           12,742 um2
23    rebuild, groute hold chains        final [12]  -167.8      -167.8      -24.2    0         21,562  75,944       12,533 um2
24    run 23, two router passes, ECO     final [13]  -170.0      -377.6      -21.0    0         2,432   75,944       12,533 um2
25    run 23, whole router, sign-off     final [14]  -171.7      -171.7      -16.6    0         1       75,944       12,533 um2
26    transmit registers placed          groute[15]  \-          \-          \-       1         \-      \-           \-
27    make signoff in one go             final [16]  -158.5      -366.6      -14.3    0         0       79,696       12,869 um2
28    run 25, ECO after parasitics       final [17]  -171.7      -171.7      -16.6    0         1       75,944       12,533 um2
29    transmit registers in corridor     place [18]  -21.8       -21.8       \-       \-        \-      \-           \-
====  =================================  ==========  ==========  ==========  =======  ========  ======  ===========  ================

Records: "Run 01: first synthesis and depth", "Run 02: first placement at depth 64", "Run 03:
placement after the completion register", "Run 04: back-end trial through global route", "Run 05:
clock gate copies before the tree", "Run 06: clock tree and schedule on the run 03 placement", "Run 07:
first full pass through GDS", "Run 08: global route with reduced layer capacity", "Run 09: first
routed database and whole sign-off run", "Run 10: open corridor, tie cells and scan_en leaves",
"Run 11: stronger grid, closed corridor, SDFHx2 scan flops" (runs 11 and 12) "Run 13: run 11
through two router passes, GDS and whole sign-off" "Run 14: the whole router on run 11, lost
with its machine", "Run 15: the whole flow rebuilt to global route, and one router pass", "Run
16: run 15 through two router passes, ECO, GDS and layout checks", "Run 17: clock gate copies cut
at 60 um, global route", "Run 18: buffer chains to the macro clock pins", "Run 19: run 18 through
two router passes, ECO, GDS and layout checks", "Run 20: ECO hold chains on run 16's routed
database", "Run 21: clock gate copies cut at wide gaps", "Run 22: gate copies by k-d split, hold
chains at global route" "Run 23: the whole flow rebuilt with hold chains at global route", "Run 24: run 23's global
route through two router passes", "Run 25: run 23's global route through the whole router and
sign-off", "Run 26: transmit flit registers placed under the replay macros", "Run 27: make signoff
from a clean checkout in one go", "Run 28: the ECO stage with its constraints read after the
parasitics" and "Run 29: transmit flit registers placed in the corridor".
Hold is the worst hold slack at FF in ps. [1] Run 07's detailed route was stopped at 80% of its
first pass with 28,950 markers, so its last figures are those of global route. [2] Run 09 stopped
detailed route after its first pass and skipped the ECO stage; its figures are the flow's own on the
final SPEF, and DRC is the router's marker count. [3] Run 10's detailed route was stopped at 80% of
its first pass with 14,515 markers.
[4] Run 13 stopped detailed route after its second pass and passed the ECO stage through unchanged;
its figures are the flow's own on the final SPEF, and DRC is the router's marker count.
[5] Run 14's route ended with its machine in the router's third pass; the marker count is that of
its second pass, equal to run 13's.
[6] Run 15's figures are those of global route; DRC is the router's marker count after its first
pass, a study run on that database.
[7] Run 16's route is the router's database after its second pass, carried on when the session
had no room for the third; its figures are the flow's own on the final SPEF after the flavour-swap
ECO (setup met), and DRC is the router's marker count after that pass.
[8] Run 19's route is the router's database after its second pass, carried on as in run 16; its
figures are the flow's own on the final SPEF after the flavour-swap ECO, and DRC is the router's
marker count after that pass. The area is that of run 18's global route, since the ECO's swaps
keep each cell's footprint.
[9] Run 20 was stopped in the router's first incremental pass after the ECO's hold chains.
[10] Run 21 was stopped in global route; its TNS at the repair stage was not written down.
[11] Run 22's overflow was not written down before its build folder was lost.
[12] Run 23's route is the router's first pass (``FLOW_DROUTE_ITERATIONS=0``); its figures are
the whole sign-off command's at SS (setup) and FF (hold) after the flavour-swap ECO, and DRC is
the router's marker count after that pass.
[13] Run 24's route is the router's database after its second pass, carried on as in run 16; its
figures are the flow's own on the final SPEF after the flavour-swap ECO, and DRC is the router's
marker count after that pass.
[14] Run 25's route is the router's whole run of 64 passes on run 23's global route; its figures
are the whole sign-off command's at SS (setup) and FF (hold) after the flavour-swap ECO, and DRC
is the router's marker count at its end (sign-off's routing, DRC and LVS checks pass).
[15] Run 26 placed the transmit flit registers by script (``FLOW_TRANSMIT_PLACE=1``); its first
global route ended with overflow 1 after 30 extra iterations and stopped the stage, so it has no
slack figures of its own; setup was met at placement.
[16] Run 27 is ``make signoff`` from an empty build folder at commit 1e49d4a (10 threads), the
router's whole run ending with no marker; its figures are the whole sign-off command's at SS
(setup, which inside the block is met: the figures are those of the ``link_tx_flit`` outputs) and
FF (hold), and DRC is the router's marker count at its end.
[17] Run 28 ran the ECO stage of commit 35f6eca (constraints read after the parasitics) on run 25's
routed database, then the final stage and the sign-off command's slack and electrical checks; DRC
is run 25's router count, since no wire changed.
[18] Run 29 placed the transmit flit registers in the corridor (``FLOW_TRANSMIT_PLACE=2``); its
figures are the placement stage's, and its first global route had not ended after 2 h 3 min and
was stopped.
