Clock-domain crossings on the placed design
===========================================

The sign-off crossings check reads the final layout, which does not exist yet. We ran it on the placed DEF with scan
stitched (``build/layout/4_place.def``) through a copy of ``signoff/trg_chip.toml`` whose ``files.def`` points there,
with ``--only crossings``, to check the ``[[crossing]]`` entries before routing.

First run
---------

One crossing had no entry, and one entry matched nothing::

    fail unlisted/func: 1 crossings with no [[crossing]] entry: u_core.u_crossing.sample_valid (adc_clk) to
        u_core.u_crossing.u_release_sync.sync_stage1 (core_clk)
    fail synchroniser/u_core.u_adc_reset.release_stage2: matches no crossing that an earlier entry has not taken

The core now learns of the ADC domain's release from the ADC domain's valid flag instead of its reset output. The
entry names ``u_core.u_crossing.sample_valid``, and both items then passed.

A combinational clear
---------------------

For one revision the reset synchronizer also cleared its output through an AND gate straight from the pin, so that
simulation starting with the pin low saw every domain in reset at time 0. The raw reset then reached every flop's
clear, and the check took each such flop for the first stage of a reset synchronizer::

    fail reset/rst_n: rst_n to u_core.interrupt: stage 1 of 2 (u_core.interrupt) must feed one flip-flop of its own
        clock and nothing else, and feeds interrupt

The same netlist with the gate taken out left only the item below, so the gate was removed from the RTL again, and
the reset at time 0 is left to the testbench.

Chain ends
----------

The next run failed one item::

    fail reset/rst_n: u_core.u_adc_reset.release_stage1 feeds u_lockup_3

The stitch had kept synchronizer first stages off the end of each chain but not off the end of its ADC part, which
feeds the lockup latch. The stitch now finds first stages by name as well as by their driver and ends both parts on
another flop. The rerun on the new placed DEF passed all 18 items::

    PASS  crossings    18 of 18 items passed, 22 s
        note: listed with a reason, and not verified: other/rst_n

The ``other`` entry covers the shift and capture modes, in which the resets bypass their synchronizers. It is taken on
its reason and not verified by the check.
