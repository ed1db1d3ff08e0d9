Runs
====

Each row is one run of the flow or of the sign-off command that decided
something. The commit is the repository state the run was made from. Slack is
setup slack at the SS corner with 5% OCV and the flow's uncertainty, from the
flow's own timing unless the stage is a sign-off run. Hold and overflow are
given once the clock tree and routing exist.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - LANES
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - GR overflow
     - DRC
     - Instances
     - Area (um2)
   * - lanes4-place
     - working tree before 7aa58b1
     - 4
     - placement
     - +69 to +78
     - 0
     - not run
     - not run
     - not run
     - 62,670 to 63,091
     - 13,200 (55.2% of the 23,915 um2 core less the keep-out)
   * - lanes2-place
     - ca6576c
     - 2
     - placement
     - +59.1
     - 0
     - not run
     - not run
     - not run
     - 55,330
     - 11,824.3

Records
-------

* *Choice of LANES* (``lanes_trial.rst``): both lane counts synthesized and
  placed; two lanes come nearest the planned cell count.
