Runs
====

Each row is one flow run that decided something. Slack is at the slow
corner in the flow's own view (scan_en free, so scan paths are timed too),
hold at the fast corner, area is standard-cell area. A dash is a figure that
the run did not reach. The record of each run follows the table.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um²)
   * - link-place-1
     - bxtr_link
     - global placement
     - +0.908
     - 0
     - -0.174 (before the tree)
     - 0
     - -
     - 276,440 at floorplan, 55.5% placed
   * - link-route-1
     - bxtr_link
     - global route, stopped
     - -0.60 after the tree
     - -5.51
     - 655 endpoints before repair
     - 134
     - -
     - 639,338 with macros, 63%
   * - link-route-2
     - bxtr_link
     - detailed route, pass 14 or later
     - +0.39
     - 0
     - 26 endpoints before the routed repair
     - 0
     - 303 markers, still falling
     - 63% after the tree
   * - top-place-1
     - bxtr_top
     - global placement, trial partition views
     - clk_core -0.213, clk_stat -0.045
     - -8.19
     - -0.549 (before the tree)
     - 1,633 (trial route)
     - -
     - 429,459 at floorplan, 52.2%
   * - top-cts-E
     - bxtr_top
     - global route, stopped
     - -1.175 after the tree
     - -
     - -0.618
     - 3,347
     - -
     - -
   * - top-cts-F
     - bxtr_top
     - global route, stopped
     - -
     - -
     - -
     - 14,491 at iteration 10
     - -
     - -

   * - top-cts-H
     - bxtr_top
     - global route after the tree, trial partition views
     - clk_core -0.880 after the tree (run G)
     - -162 (run G)
     - clk_port -0.650 (run G)
     - 3
     - -
     - 577,152 with 28,331 cells, 58.0% (run G)

.. toctree::

   link-place-1
   link-route
   top-place
