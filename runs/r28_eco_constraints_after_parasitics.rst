====================================================================
Run 28: the ECO stage with its constraints read after the parasitics
====================================================================

Run 25's sign-off found 113 hold misses at FF in func mode, where the flow's own ECO stage, on the
same routed wires, had found 13 at its fast corner. Run 28 looked for the cause on run 25's final
database and SPEF, changed the ECO and final stages (commit 35f6eca), and ran the changed ECO
stage on run 25's routed database (``5_2_droute.odb``, copied into a folder of its own), then the
final stage and the sign-off command's timing groups. No wire was rerouted and no GDS was written.

The cause
=========

Of sign-off's 113 misses, 103 are ``mesh_in_data`` inputs into the mesh stage-1 registers (up to
-7.4 ps) and 10 are scan inputs (the worst, -16.6 ps, a ``link_tx_flit`` register into a replay
flit register's scan input). Run 25's record and README named the scan inputs alone; the count
is read again here from sign-off's FF facts.

The constraints set the port budgets against the register whose clock arrives nearest the mean
(``at_mean_arrival``, from the SDC procedures that the sign-off command provides), and that register is chosen when the SDC is
read. The ECO stage read its constraints before it extracted the routed wires, so the choice was
made on estimated wires. Scratch sessions on run 25's final database and SPEF, with the flow's
corner libraries, gave:

===========================================  =========================================  ==============================
session                                      clk_mesh reference register                FF hold misses (clk_link + clk_mesh)
===========================================  =========================================  ==============================
fast corner, SDC before the SPEF             ``u_mesh.gen_group[0].stage1_word[0]``     112 + 0
fast corner, SDC after the SPEF              ``u_mesh.stage1_valid`` (sign-off's)       13 + 100
slow and fast, SDC before the SPEF (ECO)     (not printed)                              13 + 0
slow and fast, SDC after the SPEF            ``u_mesh_reset.u_sync.q``                  10 + 106
===========================================  =========================================  ==============================

The two stage-1 references have nearly the same mean arrival but not the same early arrival at
FF: ``stage1_word[0]`` is behind the stage-1 clock gate, like the capturing registers, and
``stage1_valid`` is not, so with it as reference the inputs arrive about 11 ps earlier against a
capture clock about 35 ps after the reference. Sign-off's own Liberty copies (the clock gates'
conditions taken out) were also tried in the first session and changed nothing.

The change
==========

``flow/eco.tcl`` extracts and reads the parasitics first and the constraints after them;
``flow/final.tcl`` reads its SPEF before the constraints for its report. The global-route stage
keeps its order, since the global router finds clock nets only once the clocks are defined.

Result on run 25's routed database
==================================

The ECO stage (flavour swaps only, ``FLOW_ECO_CHAINS=0``) then read, before its swaps, clk_mesh
hold -7.5 ps at 106 endpoints and clk_link -16.6 ps at 90, and made 300 setup and 184 hold swaps
(run 25: 302 and 78); SLVT cells are 4,712 of 75,944 (6.20%). It listed 438 chain cells at 438
endpoints (run 25: 196), left out. Its own figures after the swaps: clk_link setup -171.7 ps (7),
hold -16.6 ps (10); clk_mesh hold -5.3 ps (34).

``signoff run signoff/frq.toml --only slack,electrical -j 3`` on that final database (430 s):

==================  =====================================  =====================================
item                run 25                                 run 28
==================  =====================================  =====================================
hold, func, FF      -16.6 ps, 113 endpoints, TNS -206.7    -16.6 ps, 46 endpoints, TNS -83.5
hold, shift, FF     -16.6 ps, 114 endpoints, TNS -211.3    -16.6 ps, 47 endpoints, TNS -88.1
setup, func, SS     -171.7 ps, 1                           -171.7 ps, 1
setup, func, TT     -24.4 ps, 1                            -24.4 ps, 1
output setup, SS    -78.0 ps, 6, TNS -210.4                -78.0 ps, 6, TNS -210.4
slew                217 pins at SS, 79 at TT, 60 at FF     the same
==================  =====================================  =====================================

The 46 func misses are 33 ``mesh_in_data`` inputs (worst -5.2 ps), 10 scan inputs (worst -16.6
ps) and 3 other data inputs. The other slack items pass in both runs.

What it decided
===============

The ECO's view of hold now agrees with sign-off's to within a few endpoints, and its swaps take
60% of the FF hold misses away at no cost in area or routing. What is left needs delay that no
swap gives: the chains that the stage lists, which cost a router pass when put in (run 20, and a
try in this run on run 25's route with run 25's 196 chains: after 15 minutes on 4 threads the
router's first pass had printed no progress and held 15.3 GB, and was stopped), or a larger hold
margin for input ports at global route, where the reference register is still chosen on placement
estimates. Neither has been run.
