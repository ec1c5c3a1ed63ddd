Run 1g25-2: pins from release 1.1
=================================

1. Setup
--------

Run 1g25-1 with every pin placed from release 1.1's pin table (commit
60121d0), built by ``make grade-gds`` and run through the full sign-off
and ``make grade-own-checks``.

2. Result
---------

The sign-off command passed every check but record: frozen held the pins,
their order and the outline with 0 changes. Setup slack was +47.1 ps at SS
(the fixed pins lengthen some port paths against run 1g25-1), hold +5.5 ps
at FF in shift, 53.39 mW and 12.68 mV (1.81%). Two of the project's own
checks failed:

::

    ss     rx_clk1    33         -40.2           9.9        2.0         123.9  FAIL
    func   ss     rx_clk1      307    120.4    122.3         123.9      3.6           -            120.0  FAIL
    hold_buffers eco: 1384 buffers, 1253 chains, 1 of no class: FAIL
    # failed: 1 buffers of no class, such as hold10136 (end gen_filter[0].u_filter.gen_message_word[0].u_mask_gate.u_cell/ENA of no known kind)

3. Diagnosis and fix
--------------------

The tree builder gave rx_clk1 four levels (mux, root, two middle BUFx16f
and 14 leaves), where the other lanes had three, and the middle level added
about 16 ps, so lane 1's insertion reached 123.9 ps at SS against 120 ps
and its offsets moved 16 ps early. The clock tree stage now removes any
middle buffers under a lane's root, so that the root drives the leaves, and
prints how many it removed (lane 1: 2, the others and release 1.0: 0).

The hold buffer report had no class for a path that ends at a clock gate's
enable. Such an end now counts as a register end on the gate's clock.
Release 1.0 has no hold buffer there, and its report is unchanged.
