Release 1.2 ECO
===============

These are the scripts and patches of release 1.2, the metal-only revision of release 1.1. They start
from release 1.1's routed database and run only in a clean clone of commit 0337267, where they stand
at eco/, mk/eco1.mk, scripts/, signoff/prc_chip_eco1.toml and tests/cases/ and ``make signoff`` runs
them. The design on main no longer needs them, so no make target or test reads them here. The run
record is runs/release_1.2.rst.
