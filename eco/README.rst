ECO revision: RTL and test changes
==================================

The ECO revision needs no change to the RTL or the tests, so this folder
holds no patch. It is built by ``make eco-revision`` from the base's final
routed database with the scripts ``flow/eco.tcl`` and ``flow/eco_vt.tcl``
and the limits in ``flow/eco_targets.tcl`` (90 ps of data transition, 10 ps
of hold uncertainty): it resizes cells, inserts buffers, swaps pins and
swaps threshold voltages, and leaves the logic, the clock tree, the macros
and the pins as they are. Its sign-off configuration,
``signoff/luffing_pmi_eco.toml``, compares its netlist with the base's final
netlist (equiv) and holds the clock tree, ports, pins, pin order, outline
and logic to the base's final database (``[frozen]``).

An RTL or test change for the ECO revision would stand here as a patch
applied to a copy of the checkout, so that the base's RTL and scripts stay
as they are. No make step applies such a patch yet; it would come with the
first one.
