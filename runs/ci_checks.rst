Stage checks seen to fail
=========================

The stages that CI runs stop with a non-zero exit on an unconstrained endpoint, a constraint that matches
nothing, an illegal macro or an unconnected supply. Each check was run once on a damaged copy of the lane's
inputs, with the real stage scripts otherwise unchanged, from the repository root. The copies lived under
``build/scratch/bad`` and are not kept.

.. list-table::
   :header-rows: 1
   :widths: 22 33 45

   * - Check
     - Damage
     - Result (exit 1 in every case)
   * - unconstrained endpoint (global placement stage)
     - the ``-max`` output delay of ``req_ready`` and ``res_*`` taken out
     - ``Warning: There are 17 unconstrained endpoints.`` then ``FAIL: constraint gaps``
   * - constraint that matches nothing (floorplan stage)
     - ``rst_n`` written ``rst_nn`` in the band inputs
     - ``[WARNING STA-0366] port 'rst_nn' not found.`` then ``FAIL: 1 warnings while reading``
   * - illegal macro (floorplan stage)
     - SRAM 1 moved onto SRAM 0 after placement
     - ``macro g_macro\[1\].u_sram.u_macro overlaps g_macro\[0\].u_sram.u_macro`` then ``FAIL: 1 macro
       placement errors``
   * - unconnected supply pin (power grid stage)
     - the VSS pin of one tap cell disconnected after the global connection
     - ``supply pin PHY_EDGE_ROW_73_2_Left_0/VSS is unconnected`` then ``FAIL: 1 supply pins unconnected``
   * - supply not joined in metal (power grid stage)
     - the SRAMs' M4-to-M5 connection left out of the grid
     - ``[WARNING PSM-9098] Cut off from the main part of net VDD: 6 part(s) ...`` then ``FAIL: power grid
       check of VDD: PSM-0069``

The manufacturing grid of the kit is one database unit, so no macro can be off it, and the off-grid branch
of the macro check was not exercised.

The equivalence check of the lane's placed netlist (``make eqcheck-lane``) passed in 16 s, and on a copy
of the netlist with one AND2 cell turned into an OR2 (``_28496_``) it gave no proof and exited 2, which the
target takes as a failure:

::

   Found difference: NOT VERIFIED (INCONCLUSIVE: no-proof)
   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

That run took 8 minutes against 16 s for a pass.
