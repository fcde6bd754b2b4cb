The kit's extra DRC rules
=========================

Sign-off runs the kit's main and density rule decks. Its configuration sets ``[decks] extra_rules = false``, as a
release does above 10,000 cells, because the extra rules (``sg13g2_maximal.drc``) run on one core and take over an
hour at this die size. So they had never run on the layout. They were run by hand on the sealed and filled GDS,
each time in its own folder, on one thread in deep mode::

    klayout -b -r $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc \
        -rd input=GDS -rd topcell=trg_chip -rd report=maximal.lyrdb -rd threads=1 -rd run_mode=deep -rd log=maximal.log

First run
---------

On ``build/layout/6_final.gds`` of commit ``156041b`` the deck took 1 hour 47 minutes (9.4 GB) and reported 755
markers in four rules; every other rule gave 0::

    Rule Pad.d1R: 168 error(s)
    Rule Pad.kR: 576 error(s)
    Rule Slt.c.TM1: 3 error(s)
    Rule Slt.c.TM2: 8 error(s)
    Number of DRC errors for maximum rule set: 755

- Slt.c.TM2 and Slt.c.TM1 (a metal wider than 30 um needs slits): all 11 markers lie on the new pad straps, which were
  40 um wide, and on their TopMetal1 bridges. The straps and bridges are now 25 um wide at most (commit ``25dc7c3``).
- Pad.kR (recommended: no TopVia2 under a pad opening): 8 markers in each of the 72 bond pads, at the same places in
  the bond pad cell's own coordinates. The TopVia2 cuts are part of the platform's ``bondpad_70x70`` cell, which the
  layout places as it is. Not changed, and listed.
- Pad.d1R (recommended: 11.2 um from a pad opening to Activ inside the chip): the Activ of the I/O cells lies 8.14 um
  from the opening of the bond pad that abuts the cell, as the platform's bond pad placement puts it. Moving every bond
  pad about 3 um outwards, with a TopMetal2 joint to the cell's pad pin, would clear it. That change to the pad ring
  was not made, and the markers are listed.

Both Pad rules are recommended rules (the R at the end of their names) that the kit's own I/O cells and the
platform's bond pad give on any die that uses them in this way.

Second run
----------

On the GDS of commit ``7d4c57b``, the one that the release build reproduces (``release.rst``), the deck took 2 hours
2 minutes (9.4 GB)::

    Rule Pad.d1R: 168 error(s)
    Rule Pad.kR: 576 error(s)
    Number of DRC errors for maximum rule set: 744

The slit markers are gone, and every other rule of the extra deck gives 0. The 744 markers left are the two
recommended pad rules above, from the kit's I/O cells and the platform's bond pad, and they stay listed.

Release 1.1
-----------

Release 1.1 draws its own bond pad, with no metal below TopMetal2 and its opening 15.15 um from the I/O cells' Activ.
On the GDS of commit ``17ed19a``, the 1.1 layout with the bond pad's first form (70 x 77 um, abutting the pad cell's
pin), the deck took 2 hours 6 minutes on four threads and gave no marker in any rule::

    Number of DRC errors for maximum rule set: 0

The final bond pad is 3 um longer and lies over the pad pin (``layout11.rst``), and the ADC capture buffers changed
in the core. On a test die of 16 pad cells of the chip's types with the final bond pad, merged, sealed and filled as
the chip is, the main deck gave only the 24 metal1_pin_Offgrid markers that lie inside the kit's clamp cells on any
die, and the extra deck gave none.

Closing GDS of release 1.1
--------------------------

On ``build/layout/6_final.gds`` of the release run of ``f3284a2``, which ``strmcmp`` finds equal to that of the
release run of ``7055d1c`` (release 1.1), the deck ran on four threads in deep mode, in its own folder, and took
1 hour 55 minutes (10.8 GB). All 292 rule lines of its log read 0::

    Number of DRC errors for maximum rule set: 0

So the closing GDS of release 1.1 has no marker in the kit's extra rules, against 744 (Pad.kR 576, Pad.d1R 168) in
release 1.0.

Release 1.2
-----------

On the ECO's GDS (``build/eco/layout/8_eco.gds`` of ``dd398d4``, whose 66 layers the mask comparison finds equal to
those of the GDS of the release run of ``d6e5b93``), the deck ran on four threads in deep mode, in its own folder, and
took 1 hour 57 minutes (6.7 GB). All 292 rule lines of its log read 0::

    Number of DRC errors for maximum rule set: 0

Release 1.3
-----------

On ``build/layout/6_final.gds`` of the development build of ``aece9aa``, which ``strmcmp`` finds equal to the GDS of
the release build of ``48a9aa0``, the deck ran on four threads in deep mode, in its own folder, and took 2 hours
20 minutes (11.0 GB). All 292 rule lines of its log read 0::

    Number of DRC errors for maximum rule set: 0

Release 1.5
-----------

On ``build/layout/6_final.gds`` of the development build of ``0ab5a2e``, which ``strmcmp`` finds equal to the GDS of
the release build of the same commit, the deck ran on one thread in deep mode, in its own folder, and took 1 hour
47 minutes (4.7 GB). All 292 rule lines of its log read 0::

    Number of DRC errors for maximum rule set: 0
