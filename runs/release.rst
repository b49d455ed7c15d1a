Release run of 1.0
==================

After the record run of 854c73d had written ``runs/signoff.csv`` (commit
068a303), its clean clone was brought to commit 7d06f8b, which changes no
file that the layout is built from, and ran::

   make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12

Every flow stage was kept by its content stamps, so the run judged the
layout of the record run, and ``signoff run signoff/ndpsync.toml -j 12
--release`` started at 00:03. A release run compares its figures with the
record and fails on anything open, and ``signoff/pending`` is empty.

When this record was written, 2 h 7 min into the run, 21 checks had passed
and none had failed::

   PASS  lock, size, design, structure, equiv, bench, coverage, crossings,
         rtl, gatesim, mutants, grid, placement, power, lvs, macros, drc,
         electrical, parasitics, slack, corners
   N/A   rebuilt, frozen, antenna

The sign-off audits of the timing (exceptions, clocks, constrained, sdc),
the static drop, the routing check and the comparison with the record had
not ended, and the run had printed no verdict. In the record run those
checks took another 90 minutes after the corners check, so the run could not
end within the session, and its end, with the session's, stopped it.
Release 1.0 is therefore not signed off by a release run. The next step is
the same command, alone on the machine, on a clean clone of main.
