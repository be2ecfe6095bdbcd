Sign-off reports of the final layout
====================================

Excerpts of the reports of run ``rss8`` (``runs/rss8_signoff.rst``), the
whole sign-off of commit ``6f16699``. Timing is at SS 0.63 V 100 C with the
aged derates, at TT, and at FF fresh, in the ``func`` mode (``clk`` at
1.176 ns, ``hclk`` at 3.333 ns) and the ``shift`` mode (both at 10 ns).
The release runs ``rss10`` and ``rss10r`` of commit ``cd43365`` built the
same DEF, and their reports give the same figures: setup +41.1 ps and hold
+14.3 ps, power 62.50 mW, IR drop 1.134%, clock skew 39.2 ps, coverage
98.26% and 96.98%, mutants 30 of 30 and 20 of 20, DRC 0 in its windows.

Timing
------

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Check
     - Slack (ps)
     - Worst path
   * - ``func``
     - SS
     - setup
     - +41.1
     - ``up_rx_data[329]`` to ``uplink[6].slice.rx_class[0]$_DFFE_PP_/D``
   * - ``func``
     - SS
     - hold
     - +28.0
     - ``uplink[5].slice.ofr_word[17]$_DFF_P_/QN`` to ``grant.s4_offer[43][2]$_DFFE_PP_/D``
   * - ``func``
     - TT
     - setup
     - +213.4
     - ``up_rx_data[381]`` to ``uplink[7].slice.rx_class[0]$_DFFE_PP_/D``
   * - ``func``
     - TT
     - hold
     - +21.6
     - ``uplink[3].slice.crd_grants[29]$_DFFE_PP_/QN`` to ``uplink[3].slice.crd_grants[26]$_DFFE_PP_/SI``
   * - ``func``
     - FF
     - setup
     - +283.8
     - ``up_rx_data[381]`` to ``uplink[7].slice.rx_class[0]$_DFFE_PP_/D``
   * - ``func``
     - FF
     - hold
     - +14.3
     - ``uplink[2].slice.promised[1]$_SDFF_PP0_/QN`` to ``uplink[2].slice.promised_previous[0]$_SDFFE_PP0P_/SI``
   * - ``shift``
     - SS
     - setup
     - +164.5
     - ``crossing.request_addr[8]$_DFFE_PP_/QN`` to ``registers.count_missing[10]$_SDFF_PP0_/D``
   * - ``shift``
     - SS
     - hold
     - +28.0
     - ``uplink[5].slice.ofr_word[17]$_DFF_P_/QN`` to ``grant.s4_offer[43][2]$_DFFE_PP_/D``
   * - ``shift``
     - TT
     - setup
     - +523.9
     - ``crossing.request_addr[8]$_DFFE_PP_/QN`` to ``registers.count_missing[10]$_SDFF_PP0_/D``
   * - ``shift``
     - TT
     - hold
     - +21.6
     - ``uplink[3].slice.crd_grants[29]$_DFFE_PP_/QN`` to ``uplink[3].slice.crd_grants[26]$_DFFE_PP_/SI``
   * - ``shift``
     - FF
     - setup
     - +686.9
     - ``crossing.request_addr[8]$_DFFE_PP_/QN`` to ``registers.count_missing[10]$_SDFF_PP0_/D``
   * - ``shift``
     - FF
     - hold
     - +14.3
     - ``uplink[2].slice.promised[1]$_SDFF_PP0_/QN`` to ``uplink[2].slice.promised_previous[0]$_SDFFE_PP0P_/SI``

Paths that touch the SRAMs are estimates, because their timing views are
typical only. The worst functional setup path is an uplink input, whose
640 ps budget counts from the mean register clock arrival (``setup.rpt``,
``func``, SS)::

  Startpoint: up_rx_data[329] (input port clocked by clk)
  Endpoint: uplink[6].slice.rx_class[0]$_DFFE_PP_
                                0.6400    1.0124 v input external delay
       1    1.2095    0.0164    0.0440    1.0575 v input59562/Y (BUFx4_ASAP7_75t_R)
       1    0.5651    0.0161    0.0286    1.3629 ^ _182032_/Y (AO32x1_ASAP7_75t_L)
                                          1.3629   data arrival time
                      0.0153    0.0004    1.4755 ^ uplink[6].slice.rx_class[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                               -0.0350    1.4405   clock uncertainty
                               -0.0364    1.4040   library setup time
                                          0.0411   slack (MET)

Clocks
------

::

  pass  clocks:tree/func  28951 clock pins
  pass  clocks:port_skew/func/SS/clk  0.022592 ns (at most 0.0588), port.evt_enq$_SDFF_PP0_/CLK at 0.3124, mean 0.335
  pass  clocks:port_skew/func/SS/hclk  0.0024216 ns (at most 0.16665), slave.hrdata[0]$_SDFFE_PP0P_/CLK at 0.1125, mean 0.1101
  pass  clocks:slew/func/TT  27.505 ps (at most 60), grant.pend_use_current[47][0]$_SDFF_PP0_/CLK; 0 of 28943 pins over
  figures: clock_latency_ns 0.335, clock_skew_ns 0.0392, port_skew_ns 0.0226

Electrical
----------

::

  pass  electrical:slew/func/SS  0 pins over; worst _143714_/A 0.06043 ns (at most 0.08)
  pass  electrical:capacitance/func/SS  0 pins over; worst _202532_/Y 2.949 fF (at most 23.04)
  pass  electrical:slew/func/FF  0 pins over; worst rebuffer2553/A 0.041 ns (at most 0.08)
  pass  electrical:slew/shift/SS  0 pins over; worst _143714_/A 0.06043 ns (at most 0.08)
  pass  electrical:port_buffers  0 ports meet logic with no buffer or pad between

Power and IR drop
-----------------

::

  pass  power:annotated  100 % (at least 95), of 672606 pins
  pass  power:total  62.5 mW on the run test=workload, mode func, corner TT
  figures: internal 36.42 mW, switching 8.99 mW, leakage 1.09 mW, clock 9.85 mW
  pass  ir:drop/VDD  1.125 % (at most 3), 7.87 mV at queue[1].bank.sram.memory (50.149, 96.768)
  pass  ir:drop/VSS  1.1343 % (at most 3), 7.94 mV at queue[0].bank.sram.memory (26.119, 96.384)

The activity comes from the ``workload`` run without cell delays, so glitch
power is left out, and the SRAMs' power is only what their Liberty and the
specification's 2 mW for each state, so power and IR drop are estimates. The drop is static, fed from the 44 VDD and 45 VSS pin
shapes on M9.

DRC and LVS
-----------

::

  pass  drc:gds/wires  0 wires, vias or pins of the database are missing from the GDS
  pass  drc:gds/cells  0 cells differ between the GDS and the database
  pass  drc:deck  ran 258 rules
  note: the deck ran on 114 of the die's 570 windows; --seed draws others
  note: 65128 markers lie in 16 rules that stock blocks break too, and are not judged
  pass  lvs:wells  0 n-wells reach no tap (fill every row)
  pass  lvs:ports  0 of 1084 ports lack their label on their pin
  pass  lvs:shorts  0 shorts
  pass  lvs:opens  0 of 202903 nets open
  note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted

More DRC draws on the GDS of ``rss10`` (run ``rss10d``, ``signoff run
signoff/rss.toml --only drc --seed N``), 114 windows each:

::

  seed 1  PASS  drc  3 of 3 items passed, 719 s
  seed 2  PASS  drc  3 of 3 items passed, 736 s
  seed 3  PASS  drc  3 of 3 items passed, 762 s
  seed 4  PASS  drc  3 of 3 items passed, 814 s
  seed 5  PASS  drc  3 of 3 items passed, 816 s
  seed 6  PASS  drc  3 of 3 items passed, 785 s
  seed 7  PASS  drc  3 of 3 items passed, 752 s
  seed 8  PASS  drc  3 of 3 items passed, 764 s
  seed 9  PASS  drc  3 of 3 items passed, 770 s
  windows checked over the default draw and these nine: 443 of 570

Own checks
----------

::

  pass  utilization 56.6% (goal 56%, within 2 points)
  pass  SLVT share 0.1% of 205825 instances (at most 35%)
  pass  transition limits: 0 pins over
  pass  clock clk skew 36.0 ps at 28850 registers, insertion 308.6 to 344.6 ps, no derates (at most 60 ps)
  pass  clock hclk skew 5.6 ps at 101 registers, insertion 109.1 to 114.7 ps, no derates (at most 60 ps)
  pass  SRAM clock arrivals 350.1 to 374.2 ps in the registers' span of 343.8 to 384.4 ps (late, rising); outside: none
  pass  clock trunks below M6 only for pin access: 1863 nets
  SCAN SHIFT PASS: 9 chains, 1424 clock gates on their test enable
  RESET X PASS
