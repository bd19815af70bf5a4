RTL freeze
==========

The RTL is frozen at commit 4c79e9b. Since then no file under ``rtl/`` has
changed. The last changes before the freeze came from the protocol models
(stale sent updates dropped at READ allocation, a waiting NAK kept for the
scan) and from placed timing (window masks a stage early, per-bank copies).

At the freeze all twelve testbench runs pass in Verilator and the
four-state simulator, each review finding, second-review case and model
counterexample has a directed check, mutants are caught 29 of 30 overall
and 17 of 20 in control logic, and coverage is 99.7% of lines and 99.2% of
branches, all in CI. A later RTL change needs a reason from a report, a
review or a failing test.
