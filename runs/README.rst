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
