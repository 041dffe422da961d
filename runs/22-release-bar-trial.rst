Trial of the release bars on run 19's build
===========================================

Command: ``signoff run signoff/seq.toml --release -j 6 --out build/signoff/release-trial``, on the same build folder and final database as run 21 (run 19, RTL 10fcb01), at commit 6b4a15f. This is not release 1.0. The release is to be run on a build from a clean clone with an empty build folder, and this build reused run 15's stages up to detailed route, which were up to date by their input hashes. The trial shows what the release bars judge on the design as it stands.

Verdict: ``SIGNOFF PASS seq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``. It took 41 minutes.

The release adds the record check, which compares the run's main figures with ``runs/signoff.csv`` as run 21 recorded them. Its 19 items pass, each figure equal to the record:

.. code-block:: text

   setup_slack_ns | 0.003922, recorded as 0.003922 (within 0.0235)
   hold_slack_ns | 0.002764, recorded as 0.002764 (within 0.0235)
   power_mw | 96.829, recorded as 96.829 (within 1.94)
   wire_length_um | 8.118e+05, recorded as 8.118e+05 (within 1.62e+04)

Every other group gives the same result as in run 21. The project's own row in ``signoff/pending`` (region budgets) did not stop the release bars.

A route of the first pass alone on run 15's global route, started beside this run to sort the first pass's markers, was stopped by the kernel's out-of-memory killer at 70% of the pass (31 GB, 12,777 violations by then). Two such jobs do not fit in this machine's 47 GB.

Still to do for release 1.0: the build from an empty folder. With both ECO rounds it takes about 7 h 45 min before the sign-off (runs/19).
