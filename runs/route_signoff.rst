.. ------------------------------------------------------------------
.. route_signoff.rst : first sign-off run from a clean checkout
.. ------------------------------------------------------------------

===================================
First Sign-off Run (route-2)
===================================

1 Run
=====

route-2 is ``make signoff`` on a clean checkout of commit 4fa977e, on
the frozen RTL of a6ef557: the flow to the final database, GDS and
views, ``signoff run signoff/cockle_dde.toml --record`` and the own
checks. The verdict was SIGNOFF FAIL.

.. code-block:: text

   SIGNOFF FAIL cockle_dde (not signed off): 16 passed; failed: equiv,
   antenna, parasitics, record; open: gatesim, rtl, structure,
   crossings, power, ir, slack, clocks, electrical

equiv, antenna, parasitics and record failed only because their rows
in the open items still stood while nothing failed under them; those
rows are removed.

2 Results by class
==================

The results are given in Table 1.

.. table:: Table 1. route-2 results

   ===================  ==========================================================  ========
   Class                Figure                                                      Result
   ===================  ==========================================================  ========
   Setup, func, slow    WNS -1.737 ns, TNS -30.5 ns, 74 of 18,527 endpoints          open
   Hold, func           -0.025 ns at the fast corner, 6 endpoints (in_mfi inputs)    open
   Hold, shift          -0.145 ns, up to 16 endpoints (AXI and scan inputs)          open
   Slew                 126 pins at the slow corner, worst 4.51 ns for 2.51          open
   Capacitance          100 pins at the slow corner, worst 516 fF for 300            open
   Clock slew           25 pins at the typical corner, worst 330.9 ps for 150        open
   Gate simulation      ports split into escaped bits, netlist not simulated         open
   Power and IR drop    not measured (workload needs the gate simulation)            open
   RTL comparison       2,572 of 8,914 registers differ, on split ports              open
   Structure            2 constant outputs and 13 unread inputs not listed           open
   Crossings            shift-mode reset entry matched nothing                       open
   DRC, LVS             no error; SRAMs as the kit's black boxes                     pass
   Routing, antennas    no router marker, no antenna fault                           pass
   Bench, coverage      12 of 12 runs, 99.5% lines, 97.9% branches                   pass
   Mutants              26 of 30, 17 of 20 in control logic                          pass
   Scan shift           8 chains, 17,789 bits compared, no mismatch                  pass
   Four-state           9 ports known over 1096 cycles                               pass
   Hold-buffer share    0.617% func, 0.806% shift                                    pass
   Insertion delay      2.846 ns (extracted)                                         pass
   Skew outside         0.883 ns for 0.6                                             open
   Skew schedule        SRAMs up to +0.405 ns, loop groups up to +0.447 ns           open
   Floorplan check      18 of 18 on the final database                               pass
   ===================  ==========================================================  ========

3 Diagnosis
===========

The setup, slew and capacitance misses share one cause. The transposer
lies south of the member-buffer SRAM rows and its lane nets route
round them, so their extracted loads are up to four times the loads
that placement and global-route repair estimated. The worst path of
the func mode at the slow corner:

.. code-block:: text

   Startpoint: transposer.lane_member[5]$_DFF_PN0_
   Endpoint: transposer.stream_data[10]$_DFF_P_
                                        -1.7370   slack (VIOLATED)

The clock tree was tuned with estimated wires, on which the clock
nets read slower than extracted: the register mean is 2.399 ns
extracted against 2.658 ns estimated, so the SRAM branches, tuned to
1.2 ns before the estimated mean, arrive up to 0.405 ns late.

The ports of the synthesized netlist were split into escaped bits
(``\\scan_in[0]``), which matched none of the RTL's buses, so sign-off
could not build the gate simulation, and power, IR drop and the RTL
comparison rest on it.

4 ECO trials
============

An ECO stage on the routed database (``flow/eco.tcl``, ``make eco``)
repairs on the design's own extraction and routes again. It was tried
three ways, given in Table 2. None was taken into the final database.

.. table:: Table 2. ECO trials

   ===================================  ==============================  ==============================
   Trial                                Database                        Result
   ===================================  ==============================  ==============================
   Incremental, changed nets only       route-1                         DRT-1010 at kept wires on
                                                                        SRAM pins and ports
   Every net routed again               route-1                         setup -1.974 to -2.535 ns,
                                                                        TNS -21.6 to -11.5 ns
   Incremental, with SRAM and port      route-2                         590,240 then 585,322 router
   nets routed again                                                    violations, stopped
   ===================================  ==============================  ==============================

5 Rebuild with bus ports (route-3)
==================================

Synthesis now keeps the ports as buses (3656813), and the incremental
global route after the repairs at global route is replaced by a whole
route (dd78a30), since the incremental router stopped with GRT-0116 on
that synthesis. The structure allowances and the crossing entry are
corrected (dd78a30). route-3 is a clean checkout of e5f0f0f, taken to
GDS and read by ``signoff run --only function,logic,timing,layout,lvs``
and the own checks. DRC was left out for time. Its changes against
route-2 are given in Table 3.

.. table:: Table 3. route-2 and route-3

   ======================  ======================  ======================
   Figure                  route-2                 route-3
   ======================  ======================  ======================
   Setup WNS, func, slow   -1.737 ns (74)          -2.834 ns (66)
   Setup TNS               -30.5 ns                -44.5 ns
   Hold WNS, worst         -0.145 ns               -0.097 ns
   Structure, crossings    open                    pass
   Gate simulation         not built               every run fails at
                                                   cycle 0 from ones
   RTL comparison          2,572 registers differ  2,572 registers differ
   Power                   not measured            61.9 mW
   IR drop, VDD            not measured            4.54% (limit 3%)
   Antenna                 pass                    2 nets
   Insertion delay         2.846 ns                2.769 ns
   Skew outside schedule   0.883 ns                0.901 ns
   Hold-buffer share       0.617% / 0.806%         0.568% / 0.838%
   LVS                     pass                    pass
   DRC                     pass                    not run
   ======================  ======================  ======================

Every gate-level run fails at cycle 0 when each flop starts at one:

.. code-block:: text

   BENCH FAIL workload t=0.0ns cycle 0: write response without an
   accepted write

``s_axi_bvalid`` starts at 1 before the reset takes effect. Whether the
bench's AXI check must wait for the reset or the reset's first edge is
lost at time 0 is not yet diagnosed. The RTL comparison's 2,572
registers are the same on both runs while equivalence between the
synthesized and final netlists passes, so the difference lies between
the RTL as sign-off reads it and synthesis, and is not yet diagnosed
either. The IR drop peaks at the west edge (16.5, 823.7 um), where the
first VDD feed point stands 80 um in.
