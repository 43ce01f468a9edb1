Runs
====

One row per run that decided something. Figures come from the run's own
reports; a dash means the stage was not reached or the figure was not
measured. Each run with a record has an ``.rst`` file of the same name.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record

   * - rag_top_placement
     - work tree
     - rag_top
     - global route, 330 um spine
     - +0.29
     - 0
     - -0.48
     - 23,198 edges
     - \-
     - 174,776
     - rag_top_placement.rst
   * - rag_top_route
     - work tree
     - rag_top
     - GDS, sign-off timing and layout
     - -1.08
     - -3.34
     - -1.39
     - 1,362 tracks
     - 0
     - 190,260
     - rag_top_route.rst
   * - rag_top_closure
     - work tree
     - rag_top
     - GDS, sign-off timing, layout, drc and lvs
     - +0.329
     - 0
     - +0.072
     - 1,931 tracks
     - 0
     - 191,292
     - rag_top_closure.rst
   * - rag_node_route, first sign-off
     - 27d65c6, work tree
     - rag_node
     - GDS, sign-off timing and layout
     - -0.241
     - -0.241
     - +0.031
     - 0
     - 0 (router)
     - 334,316
     - rag_node_route.rst
   * - rag_node_route
     - 6c2273e
     - rag_node
     - GDS, views, sign-off timing, layout, drc and lvs
     - +0.648
     - 0
     - +0.050
     - 0
     - 0
     - 333,957
     - rag_node_route.rst
