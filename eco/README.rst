Release 1.5 ECO
===============

Release 1.5 added MAC packet type 5 (invalidate all) as a functional ECO of
73 cells on the routed release 1.4 database. Release 1.6 carries the same
change in its RTL, model and cases, and is built from the RTL through the
whole flow, so nothing here is part of the build, the sign-off or CI any more.

The files stay for the record of release 1.5:

- ``invalidate_all.patch``: the RTL, model, case generator and proof harness
  change, applied to release 1.4's files;
- ``invalidate_all.tcl``: the netlist change that the ECO stage made;
- ``flow/function_eco.tcl``: the ECO stage itself;
- ``signoff/dogfish_beq_eco.toml``: the ECO's sign-off configuration, whose
  one open item stands in ``signoff/pending``;
- the synthesis and equivalence scripts of the ECO in ``tools/``.

They run with the Makefile of commit ``e019ddf``, whose ``make signoff``
rebuilds release 1.4, applies the ECO in a patched copy under
``build/eco/src`` and signs it off there (run records, ECO 1.5).
