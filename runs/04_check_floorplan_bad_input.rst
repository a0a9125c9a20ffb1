Run 04: floorplan check on a damaged database
=============================================

1. Purpose
----------

The floorplan check must be seen to fail. A copy of the repaired database of run 03 was
damaged on purpose in a scratch folder outside the repository, and ``flow/check_floorplan.tcl``
was run on it with ``CHECK_DB`` pointing at the copy.

2. Damage
---------

The copy was changed as listed below, one change for each rule of the check.

=========================================  ==========================================
Change                                     Rule that must fail
=========================================  ==========================================
``u_tt1_bulk`` turned to MY                orientation R0 or MX, macro spacing
``u_cache1`` moved 20.003 um east          manufacturing grid, halo holds rows and cells
``u_pads_ua.u_clk`` and ``u_dir`` swapped  bond order on the south side
Top signal layer set to TopMetal1          routing layers at most Metal5
Scan flops deleted                         scan flop count, utilization
=========================================  ==========================================

3. Result
---------

The check exited with code 1 and printed these lines (passing lines left out):

.. code-block:: text

   FAIL  utilization 35.6 % of the core (cells 367946 um2, macros 816456 um2), target 52 +-3
   FAIL  u_core.u_cache1.u_macro on the 0.005 um grid at (370.403, 910.98)
   FAIL  u_core.u_cache1.u_macro halo of 40 um holds 19 rows and 10 cells
   FAIL  u_core.u_tt1_bulk.u_macro orientation MY
   FAIL  closest macros 0.00 um apart (u_core.u_tt1_bulk.u_macro and u_core.u_tt1_periodic.u_macro), at least 40
   FAIL  south side holds 26 of 26 pads in bond order first difference at position 5: u_pads_ua.u_clk in place of u_pads_ua.u_dir
   FAIL  signal routing up to TopMetal1 in the database, Metal1-Metal5 in the settings, Metal5 at most
   FAIL  0 scan flops, 0 plain flops left
   check_floorplan: 8 failures on /var/cache/fujisawa_hub/flow/bad/bad.odb

On the undamaged database of run 03 every rule passed and the check exited with code 0.
