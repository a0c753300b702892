..
   ============================================================================
   index.rst: contents of the engine documents
   ============================================================================

==========================
Allanite-PWE Documentation
==========================

Allanite-PWE is the payload window engine of an 800G handler NIC, in ASAP7,
in speed grades of 1.0 GHz and 1.2 GHz. Its documents are listed below.

=================================================  ==================================================
Document                                           Contents
=================================================  ==================================================
`Specification <specification.html>`_              Design, operation, latency, clocks, resets, modes,
                                                   estimates, releases and speed grades
`Interface <interface.html>`_                      Ports, commands, load timing, ring frames and
                                                   registers, conflict outcomes
`Floorplan <floorplan.html>`_                      Floorplan, power grid and clock tree
`Timing Budgets <budgets.html>`_                   Port budgets and bus segment budgets
`Integration Notes <integration.html>`_            Requirements on the chip around the engine
`Design Review <design_review.html>`_              Review findings, fixes and their tests
`ECO 1 <eco1.html>`_                               How release 1.2's change to the slice was made
`Protocol Model <protocol_model.html>`_            Model checks of the refill protocol
`Own Checks <checks.html>`_                        Checks that the project runs beside sign-off
`Bus Plan <bus_plan.html>`_                        Stations, repeaters, layers and slack of the buses
=================================================  ==================================================

Each document builds on its own with docutils (``python3 -m docutils
NAME.rst NAME.html``).
