Run 01: bring-up with empty units
=================================

1. Purpose
----------

The flow was first run on the chip top and core with empty unit bodies, so that the netlist
held only the 82 pad cells, the 11 SRAMs and a few cells. Every stage from synthesis to the
repaired placement ran, and each fault found here was fixed before the units filled in.

2. Faults and fixes
-------------------

Synthesis removed the supply pads, the input pads whose outputs no unit read yet, and all
SRAMs, whose outputs were unread. The netlist held 60 pads and no SRAM. The synthesis script
now sets ``keep`` on every pad and SRAM instance before the generic passes.

ABC replaces ``{D}`` in a script by the whole option, so ``map -D {D}`` became
``map -D -D 8696`` and the mapping stopped:

.. code-block:: text

   ABC: + map -D -D 8696 -B 0.9
   ERROR: ABC script did not complete successfully

The script now reads ``map {D}``, ``upsize -c {D}`` and ``dnsize -c {D}``.

The routing layers were set before the tracks existed:

.. code-block:: text

   [ERROR ODB-0139] Missing track structure for layer Metal1.

The floorplan stage now sets them after ``make_tracks``.

Bond pads were placed on 36 of the 82 pads. Pad cells inside generate blocks carry escaped
brackets in their names (``u_pads_ua.g_data\[0\].u_data.g_30ma.u_cell``), which
``place_bondpad`` looks up as patterns and does not find:

.. code-block:: text

   [WARNING STA-0349] instance 'u_pads_d1.g_data\\[0\\].u_data.g_30ma.u_cell' not found.

The floorplan check caught it (``FAIL 36 bond pads for 82 pads``). The pad stage now passes
the pad cells by master, from ``get_cells -filter "ref_name =~ sg13g2_IOPad*"``.

3. Figures
----------

The bring-up run ended with the figures below, with both die floors binding.

=====================================  ==============
Item                                   Value
=====================================  ==============
Instances after synthesis              98
Tie cells after tie repair             1,800
Die                                    2888 x 1920 um
Utilization                            31.3%
Scan flops                             0
=====================================  ==============

The floorplan check failed on utilization and on the scan flop count, as it must for a
netlist without logic, and passed on halos, spacing, orientation, grid, pad order and layers.
