.. ------------------------------------------------------------------
.. route_5.rst : run route-5, ECO in the chain
.. ------------------------------------------------------------------

=================================
ECO in the Chain (route-5)
=================================

1 Run
=====

route-5 is ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout
of commit 6d006b7, the first run with the ECO stage in the chain and
with clock pins across an SRAM row split onto buffers of their own. It
reached GDS, the hand-off views and the sign-off command, which read
every check but DRC before the run was stopped. DRC, the verdict and the
own checks were therefore not run, and the run has no record in
``runs/signoff.csv``.

2 Results
=========

Table 1 compares route-5 with route-4, both at the slow corner with
the sign-off command's extraction unless noted.

.. table:: Table 1. route-4 and route-5

   ===========================  =====================  ======================
   Item                         route-4 (41db9b3)      route-5 (6d006b7)
   ===========================  =====================  ======================
   Setup before the ECO         -1.378 ns              -3.634 ns (ECO log)
   Setup, func                  -1.378 ns, 69 ends     -1.742 ns, 54 ends
   Hold                         -0.021 ns              met
   Slew, slow corner            42 pins                29 pins, worst 4.93 ns
   Capacitance, slow corner     73 pins                56 pins, worst 491 fF
   Clock slew, typical corner   419 ps, 108 pins       347 ps, 113 pins
   Port skew at registers       met                    0.523 ns (limit 0.5)
   Antenna                      1 net                  none
   Gate simulation, LVS, IR     pass                   pass
   ===========================  =====================  ======================

3 Diagnosis
===========

The worst path of the routed database before the ECO reads::

   remapper.member_count[1]$_DFF_PN0_/Q   hold30055 (dlygate4sd3_1)  0.618
   place26489/X (buf_1)        0.151 pF   0.954 ns slew
   _121694_/Y  (nand2_2)       0.426 pF   2.125 ns slew
   _125635_/Y  (inv_1)         0.574 pF   2.924 ns slew
   ...round_gate.gate/GATE                                      -3.634 slack

The member count feeds a multiply and compare in each of the 32 slot
and lane decoders of the round buffers, which stand along the whole
payload channel. Its nets run 2 to 3 mm, and repair at global route
reached its margin (-0.577 ns) but lost it on the clean route that
follows repair. Every failing endpoint of route-4 and route-5 starts at
this register.

The clock-slew pins are aligner, transposer and frame writer registers
in the member channel whose leaf buffers the tree builder left below
RAM2 and RAM3 (for example ``clkbuf_leaf_237`` at y = 764 um for
registers at y = 1070 to 1081 um). Every sink of these nets lay across
the macro row, so the split of 6d006b7, which acts only on nets with
sinks on both sides, passed them over, and their wires ran round the
macros.

The capacitance misses of 490 fF are on eg_data registers that global
placement left above payload bank 1 (y = 673 um) while their pins and
port buffers face the payload channel (y = 363 um). Their wires ran
round the bank.

4 Fixes
=======

The fixes below went into route-6 (commit 0215a9d).

.. table:: Table 2. Fixes after route-5

   ================================  ==================================================================
   Miss                              Fix
   ================================  ==================================================================
   Setup at member_count             Each remapper slot keeps registered copies of the member-count
                                     decode, loaded from the count's next value, so the count drives
                                     no logic across the channel. The copies equal the decode in
                                     every cycle (assertion decode_copy, seen to fail on a lagging
                                     copy by ``make unit-back-case``)
   Clock slew across RAM2 and RAM3   A clock buffer whose every sink lies across an SRAM row moves to
                                     the centroid of its sinks (135 buffers on route-6's tree)
   Capacitance at eg_data            Registers at the data ports are placed beside their port buffers
                                     (158 registers)
   ================================  ==================================================================
