.. ------------------------------------------------------------------
.. index.rst : contents of the Cockle-DDE documents
.. ------------------------------------------------------------------

=====================
Cockle-DDE Documents
=====================

1 Documents
===========

The documents of the Cockle-DDE frame delay emulator block are given
in Table 1. The Interface and the Unit Boundaries are the contract
that the RTL and the testbench are written from.

.. table:: Table 1. Documents

   ==============================  ====================  ==================================================
   Title                           File                  Content
   ==============================  ====================  ==================================================
   Cockle-DDE Specification        specification.rst     Design, memories, release rules, timing plan,
                                                         clocks and resets, floorplan, power grid, hazards
   Cockle-DDE Interface            interface.rst         Ports, protocols, registers and resets
   Cockle-DDE Unit Boundaries      units.rst             Modules and the signals between them
   Cockle-DDE Clock Skew Schedule  skew_schedule.rst     Intended clock arrivals and their check
   Cockle-DDE Integration Notes    integration.rst       Clocks, resets, pins, budgets, scan and views
   Cockle-DDE Pin Table            pin_table.rst         Side, layer and position of every pin, generated
   Cockle-DDE Design Review        design_review.rst     Findings, fixes and their cover
   Queue Protocol Models           queue_model.rst       Murphi models of the queue protocol and link walk
   Cockle-DDE Test Plan            testplan.rst          Testbench runs, checks and status
   ==============================  ====================  ==================================================
