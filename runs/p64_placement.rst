Port ready paths at the first placements
========================================

Runs p64 (64 racks, clock gates as written) and t48 (48 racks, with the
gates that synthesis infers) both missed setup at the ports. The worst paths
of t48 after the clock tree started at the delivery lanes' ready inputs:

::

  Startpoint: dlv_ready[1] (input port clocked by clk)
  Endpoint: clockgate$_69 (rising clock gating-check end-point clocked by clk)
  clockgate$_69/ENA (ICGx1_ASAP7_75t_R)           1345.62 1484.07 -138.45 (VIOLATED)
  port.dlv_desc[41]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1443.96 1574.62 -130.65 (VIOLATED)

``dlv_ready`` and ``up_tx_ready`` arrive 470 ps and 640 ps into the cycle,
and each fed the whole choice of the next word: the lane merge, the FIFO
pops and the credit counts. With inferred clock gates the same signals also
reached gate enables, which close about 300 ps earlier than a register's
data input because the gates sit near the root of the tree.

The lane buffers and the uplink's transmit port register became two-entry
buffers with a registered ready toward the choice logic, so each ready input
reaches only the load enables of one buffer. Each uplink also keeps to one
delivery lane, so the lanes can stall apart without breaking an uplink's
order. The exchange latency is unchanged, because the buffer's output entry
is the port register.

.. list-table::
   :header-rows: 1

   * - Run
     - Placement WNS (ps)
     - Clock tree WNS (ps)
     - Clock tree TNS (ps)
   * - t48
     - -132.1
     - -141.5
     - -15,236
   * - r48
     - 0 (worst +42.5)
     - +15.5
     - 0
