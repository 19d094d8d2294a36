Runs
====

Each row is one run of the flow on the full-size design. Slack is at the SS
corner with 5% derates (10% on the macros), setup uncertainty in, and is in
picoseconds. A run that decided something has its own record, named in the
last column. Runs are numbered in the order they were started.

.. csv-table::
   :file: runs.csv
   :header-rows: 1
