Timing margin by class of path
==============================

The signed-off slack was broken down by class of path with ``make
path-classes`` (``scripts/path_classes.tcl``). It times the final database
of the sign-off run with the Liberty, parasitics and mode constraints that
the run loaded, one mode and corner a session, and reproduces the run's
worst setup and hold slack at every mode and corner to within 0.001 ps, over
the same 23,785 endpoints, with none outside a class. The figures below are
from run closure (commit b1b6798).

Register classes end at D pins and clock-gate enables, and scan links at SI
pins and ``scan_out``. A class gives the worst path of that class at each of
its endpoints, so an endpoint fed by a macro and by registers counts in both
classes. The last column counts the endpoints whose worst path of the class
is within 20 ps of zero (setup SS / hold SS / hold FF). Slack is in ps, in
functional mode except the last row.

.. list-table::
   :header-rows: 1
   :widths: 20 9 9 9 11 42

   * - Class
     - Setup SS
     - Hold SS
     - Hold FF
     - Within 20 ps
     - Path that sets the worst
   * - Macro to register
     - 870.5
     - 151.8
     - 166.2
     - 0 / 0 / 0
     - setup: gap-list macro ``rdata_out[52]`` to ``rd_data[116]``; hold:
       window macro ``rd_out[4]`` to ``read_data[4]``
   * - Register to macro
     - 848.3
     - 86.9
     - 12.5
     - 0 / 0 / 268
     - setup: ``wdata_q[55]`` to the gap-list macro; hold: window lane
       register ``data_q[35]`` to ``wd_in[35]``
   * - Register to register, ``clk``
     - 67.3
     - 53.8
     - 19.0
     - 0 / 0 / 4
     - setup: ``s1_window`` to ``br_above[31]`` (read datapath); hold FF:
       ``seg_data[92]`` to the packer's ``in_value[1][28]``
   * - Register to register, ``clk_lite``
     - 1,499.1
     - 96.2
     - 41.2
     - 0 / 0 / 0
     - setup: ``u_lite_reset`` to ``s_axil_rdata[31]``; hold: ``snapshot[3][5]``
       to ``s_axil_rdata[5]``
   * - ``clk`` to ``clk_lite``
     - 539.3
     - 75.5
     - 13.5
     - 0 / 0 / 105
     - setup: ``read_state[1]`` to ``status_busy``; hold: ``counter[6][16]``
       to ``snapshot[6][16]``
   * - ``clk_lite`` to ``clk``
     - 392.5
     - 133.0
     - 31.6
     - 0 / 0 / 0
     - ``ctl_clear`` to the counters
   * - ``s_axis_`` inputs
     - 96.4
     - 41.8
     - 13.8
     - 0 / 0 / 48
     - setup: ``s_axis_tdata[2]`` to ``head_equal_q[1]``; hold:
       ``s_axis_tdata[135]`` to ``data_q[0][135]``
   * - ``s_axis_`` outputs
     - 552.5
     - 170.7
     - 78.3
     - 0 / 0 / 0
     - ``s_axis_tready``
   * - ``m_axis_`` inputs
     - 248.9
     - 77.3
     - 27.7
     - 0 / 0 / 0
     - setup: ``m_axis_tready`` to a clock-gate enable; hold: to
       ``skid_valid``
   * - ``m_axis_`` outputs
     - 319.5
     - 118.9
     - 52.1
     - 0 / 0 / 0
     - setup: ``m_axis_tvalid``; hold: ``m_axis_tdata[183]``
   * - ``s_axil_`` inputs
     - 681.3
     - 46.9
     - 12.4
     - 0 / 0 / 9
     - setup: ``s_axil_araddr[3]`` to ``s_axil_rdata[29]``; hold:
       ``s_axil_wdata[1]`` to ``ctl_signed``
   * - ``s_axil_`` outputs and ``irq``
     - 1,107.0
     - 112.4
     - 47.6
     - 0 / 0 / 0
     - setup: ``s_axil_arready``; hold: ``s_axil_rdata[14]``
   * - ``rst_n``, ``s_axil_aresetn``
     - 423.6
     - 44.6
     - 12.8
     - 0 / 0 / 3
     - setup: ``rst_n`` to ``s_axis_tready``; hold: ``s_axil_aresetn`` to
       ``s_axil_bresp[0]``
   * - ``scan_in``
     - 419.0
     - 35.0
     - 8.6
     - 0 / 0 / 9
     - hold: ``scan_in[8]`` to ``distance_q[85]/SI`` (patch builder)
   * - ``scan_out``
     - 286.4
     - 100.0
     - 18.9
     - 0 / 0 / 1
     - setup: ``delta_or_q[45]`` to ``scan_out[3]``; hold FF:
       ``s_axil_rresp[0]`` to ``scan_out[4]``
   * - Scan links, functional mode
     - 286.4
     - 22.8
     - 8.6
     - 0 / 0 / 1,976
     - hold SS: ``signed_q[1]`` to ``min_q[33]/SI``; hold FF: ``scan_in[8]``
       to ``distance_q[85]/SI``
   * - Scan links, shift (10 ns)
     - 6,596.4
     - 22.8
     - 8.6
     - 0 / 0 / 1,976
     - setup: ``delta_or_q[45]`` to ``scan_out[3]``; hold as in functional
       mode

In shift every class has at least 6,596 ps of setup slack, and the hold
figures equal the functional ones, since the kit's scan flops check SI
whatever the enable. No class is within 20 ps of setup at SS, and no class
is within 10 ps of hold at SS.

Worst hold at FF
----------------

The +8.6 ps is a min path from the port ``scan_in[8]`` to the SI pin of
``u_back_end.u_patch_builder.distance_q[85]``, the same in both modes::

    scan_in[8] (input delay -min 0, from the mean-arrival register)  119.02
    input6315 BUFx2                                                    18.94
    hold10614 BUFx2                                                    23.01
    data arrival                                                      161.88
    capture clock arrival                                             137.80
    uncertainty                                                         8.00
    library hold                                                        7.49
    data required                                                     153.29
    slack                                                               8.59

The input's reference register is clocked 18.8 ps earlier than the capture
flop: 10.4 ps of early-late spread on the reference register's own clock
path, for which the report gives no reconvergence credit, and 8.3 ps of skew
between the two leaves. The hold repair saw this endpoint. At global route
it inserted ``hold10614`` and left 20.7 ps, but the router's estimate put
11.8 fF on the 78 um wire from ``input6315`` to that buffer, where
extraction gives 7.6 fF. The faster edge took 8 ps from the buffer's delay,
and the slack fell to 9.5 ps after detailed routing and to 8.6 ps at
sign-off. ``scan_in`` links lost a median 8.6 ps in the same way, and
register-launched SI links 0.6 ps.

Hold buffers
------------

The flow inserted 3,840 hold buffers, and 3,838 remain in the final netlist
(2,292 ``BUFx2_ASAP7_75t_R`` and 1,546 ``BUFx4_ASAP7_75t_R``). Counted from
the repair messages of each stage and from the instance names of each
database:

.. list-table::
   :header-rows: 1

   * - Stage
     - Inside setup repair
     - Hold repair
     - Total
   * - After the clock tree
     - 28
     - 2,918 (1,819 endpoints)
     - 2,946
   * - Global route
     - 21
     - 873 (98 endpoints)
     - 894

Two of the first stage's buffers were removed at global route. About 1,540
of the final buffers lead only to SI pins.

What would be tried next
------------------------

Only the ``scan_in`` and scan link classes are within 10 ps, at FF hold.
The RTL and scripts are frozen and no ECO has been asked for, so none of
this is in the flow.

* ``scan_in`` links (9 of 16 within 20 ps): the loss comes from the global
  router's wire estimate on the long port-to-flop nets. The next step is to
  repair hold on the extracted parasitics after detailed routing, for these
  endpoints, as a scripted ECO on the routed database.
* Register-launched scan links (9.3 ps at ``skid_data[217]`` to
  ``skid_data[186]/SI``, 9.7 ps at ``signed_q[1]`` to ``min_q[33]/SI``):
  launch and capture sit behind different clock gates and leaves, and the
  first has an ``ICGx1`` with a 22 ps slew on the capture side. The next
  step is to order the chains so that a link stays under one gate or leaf,
  and to upsize the weak gate. A larger hold margin would only add buffers.

The table leaves out the TT corner, which ``make path-classes
PATH_CORNERS="SS FF TT"`` adds.
