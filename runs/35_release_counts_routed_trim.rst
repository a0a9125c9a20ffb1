Run 35: release counts beside their gates and the routed trims
==============================================================

1. Cause
--------

The fourth idle attempt (run 32, commit cce598d) met the idle limit but missed the clock tree
limits, and run 34 (commit e1524d7) moved the far sinks' drivers and made the core skew worse.
Run 34's own clock report read the following at the slow corner.

.. code-block:: text

   FAIL  clk_core insertion 3.505 ns at most, limit 3.5 (slow corner)
   FAIL  clk_core skew 1.015 ns over flops and SRAM clock pins, limit 0.6 (slow corner)

Three causes were read from run 34's and run 32's databases.

- The latest sinks were the release counts of the root gates. Each lies 33 um from its gate in
  the bank, while the tree builder hung it from a leaf of the gate's subtree out in the unit, 282
  to 1,161 um away (run 32's tree stage, 17 of the 35 root gates). Behind those leaf wires they
  were also the slowest clock edges, and moving their leaf beside them put the long wire ahead of
  the leaf, so ``u_descriptor_cache3``'s release counts went from 3.213 to 3.324 ns.
- The earliest sinks were the 35 flops below ``u_descriptor_cache3.u_directory.g_entry[6]``, at
  2.490 ns. The tree stage had left that branch without delay cells, so the routed trim, which
  only resizes cells, could not move it.
- Three pins of ``u_port_ua``'s transmit FIFO reached 151.07 ps at the typical corner. Their edges
  read 0.205 ns at the slow corner on the final extraction, under the far sink rule's 0.20 ns on
  the repair's estimate.

2. Fix
------

Commits 8970b05, dded57d, d948866 and be633fc make four changes.

- At the tree stage, a sink of a bank gate's subtree that lies nearer its gate than its leaf by
  more than 150 um moves onto an ``sg13g2_buf_2`` of its own, fed from the gate's driver, and a
  leaf left without loads goes. The balancing gives these drivers delay cells in a second phase,
  after the gates' own.
- Both routed trims first add delay cells to an early branch that has none and remove the longest
  cells of a late branch that resizing cannot bring into the window. A branch whose earliest sink
  lies 0.30 ns under the target steps up as well.
- The functional final repair trims again, around the mean of all core sinks, on the shift
  repair's extraction, after routing again the short clock nets of the bank that the shift
  repair's route detoured.
- The far sink rule takes edges from 0.17 ns at the slow corner.

3. Trials
---------

The routed steps were tried on copies of run 32's route and shift repair databases, 4 or 6
threads, before the complete run. The first trim with the reach step took the trimmed core
spread from 0.815 to 0.591 ns on run 32's route. The shift repair's full reroute then lengthened
fifteen short clock nets of the bank from about 0.02 pF to 0.05 to 0.16 pF, and the core clock
spread from 2.443 to 4.074 ns on its extraction.

.. code-block:: text

   u_core.u_descriptor_cache2.read_clk                                0.1223 pF
   u_core.u_descriptor_cache3.u_directory.g_entry\[2\].entry_clk      0.1462 pF
   clock_balance_1_net9491                                            0.1562 pF
   15 nets over 0.05 pF

Removing delay cells alone left the trim's reads at 2.067 to 3.208 ns, since a removal takes away
both the cell and the detour. Routing those nets again first left them at 2.564 to 3.190 ns. The
first version of the final repair's trim stopped with EST-0104 in its setup repair, since the
resizes had changed the netlist outside the resizer while the incremental route was open; it now
reads its parasitics anew after each group of edits.

4. Complete run
---------------

Run 35 is ``make signoff THREADS=8`` on a fresh clone of commit be633fc with an empty build
folder, begun and ended by one make command. Two earlier starts of the same clone, at commits
8970b05 and dded57d, were stopped before their repair stages when the trials above changed the
routed steps, and their build folders were emptied.

The tree stage moved 48 release count and synchronizer sinks onto 17 drivers of their own. Its
balancing aimed the second phase at the latest branch after the first phase, 3.384 ns, which had
itself overshot the first phase's target of 3.178 ns, so those drivers ended 3.22 to 3.57 ns on
placement estimates, and the first trim had to take 9 of their cells out again. Each stage's
clock summary for the core clock (slow corner, all sinks) reads as follows. The last row was read
from the final repair's database and extraction with the branch table of the balancing.

==================================  ========  ========  ========  ==================
Stage and parasitics                Min, ns   Max, ns   Skew, ns  Setup / hold WNS
==================================  ========  ========  ========  ==================
Tree stage, placement estimates     2.903     3.578     0.676     -0.113 / +0.005
Route stage extraction              2.512     3.786     1.274     -4.691 / -0.079
First trim, repair's estimates      2.369     3.151     0.782     +0.117 / +0.050
Shift repair's extraction           2.401     5.227     2.826     -1.655 / -0.685
Second trim, repair's estimates     2.566     3.133     0.567
Final repair's extraction           2.568     5.719     3.151     -0.347 / -0.879
==================================  ========  ========  ========  ==================

The second trim found seven detoured nets, the longest that of ``u_split_tracker_a.u_mem_gate``.

.. code-block:: text

   u_core.u_split_tracker_a.mem_load_clk                              0.4356 pF
   u_core.u_descriptor_cache3.read_clk                                0.0837 pF
   clock_balance_16_net9506                                           0.1301 pF
   7 nets over 0.05 pF

That net joins the gate to its first delay cell, 105 um apart, and neither cell moved in any
repair. It extracted at 0.021 pF after the route stage and at 0.388 and 0.390 pF after the shift
repair's and the final repair's routes, before corner scaling. Its branch arrived at 5.67 ns on
the final repair's extraction, and the 35 flops below
``u_descriptor_cache1.u_directory.g_entry[1]``, whose branch the second trim had given a
``sg13g2_buf_1``, at 4.11 ns. The shift final repair then stopped in its antenna step.

.. code-block:: text

   [INFO GRT-0012] Found 3 antenna violations.
   [ERROR ODB-0269] Unable to open �/��JV to write markers
   Error: eco_final.tcl, 69 ODB-0269

The file name is corrupt inside OpenROAD's antenna report after a diode repair in the same
session. Global routes of the trials and of run 35 also wrote congestion reports under corrupt
names into the folder they ran from. The fault was not pursued, since the database before it already missed setup, hold and
the clock limits. The same step stands in release 1.0's flow, where run 31 repaired one antenna
violation at this stage and wrote the report.

5. Result
---------

The table compares run 35 with run 31, the release, and run 32, the fourth attempt's first run.

==============================  ====================  ====================  ====================
Class                           Run 31                Run 32                Run 35
==============================  ====================  ====================  ====================
Verdict                         OPEN, 27 passed       FAIL, 26 passed       stopped in the shift
                                                                            final repair
Setup, both modes               +0.027 ns             +0.062 ns             -0.347 ns, final
                                                                            repair's extraction
Hold, functional                +0.051 ns             +0.053 ns             -0.879 ns, the same
Core clock, latest sink         3.134 ns              3.388 ns              5.719 ns, the same
Idle ratio, typical and slow    0.166, 0.169          0.133, 0.136          not measured
Utilization                     56.7%                 56.6%                 56.6% at the final
                                                                            repair
==============================  ====================  ====================  ====================

6. Decision and what is unchecked
---------------------------------

Every change to a delay cell in the bank after the route stage is routed again after all other
nets, and in run 35 those routes came back up to 18 times longer than the route stage's, the
longest with neither of its cells moved. More routed balancing only makes more such routes. The fourth attempt is therefore
not adopted: commit ad431a8 returns the tree, balancing, repair and Makefile inputs to commit
3ce4a1f, and ``make -n signoff`` on run 31's build folder then redoes no stage, so main rebuilds
release 1.0. Idle power stays a listed miss after four attempts.

Balancing the tree before the detailed route, on the global route's parasitics, would leave no
routed change in the bank and is the next step. The second phase of the tree stage should aim at
the first phase's target rather than at the latest branch after it. Why the router takes such
long paths for short nets in the bank was not traced further than the extraction; the guides
were not kept. No sign-off run, idle measure or own check was made on run 35.
