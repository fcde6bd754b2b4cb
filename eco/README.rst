Release 1.2 ECO
===============

These are the scripts, patches and sign-off configuration of the metal-only ECO of release 1.2, which moved the TAP's
instruction and MBIST request updates to the falling TCK edge on the 1.1 masks (``runs/eco12.rst``). Later releases
carry that change in ``rtl/`` and rebuild their layout, so nothing here is part of the build or CI.

They run at commit ``d6e5b93``, where the Makefile includes ``eco/eco.mk`` and the configuration lies at
``signoff/trg_chip_eco.toml``. Build notes, Releases, gives the run.
