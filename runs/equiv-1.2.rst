Equivalence check beside the whole run
======================================

In the release of 1.2, a release run made beside the whole sign-off run, on
one build, failed its equivalence check. A second release run alone on the
same build passed. We repeated the arrangement once to find the cause.

The repeat used a clean clone of 1b5078c with the release build of 1.2.
``make`` found every stage of the build up to date, also the base of 1.1.
The whole run (``make THREADS=8 SIGNOFF_JOBS=4 signoff``) started at
13:56:40, and the release run (``--release``, ``-j 4``, with an output
folder of its own) two minutes later. From the check's own command lines,
its inputs are the synthesized netlist, the netlist that it exports from the
final DEF with the kit's LEFs, the SRAM models, the configuration files and
the kit's Liberty and cell models. Their hashes were taken before the runs,
every 15 seconds during them (263 times) and after them, and every write
under the build and the clone was logged.

Result
------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Equivalence check
   * - Release 1.2, release run beside the whole run
     - FAIL (equiv)
     - 14,192 registers reported different, 775 and 773 without a partner,
       4,626 s
   * - Release 1.2, release run alone
     - PASS (32 checks)
     - 6 of 6 items, 1,471 s
   * - Repeat, whole run
     - PASS (32 checks), own checks pass
     - 6 of 6 items, 2,860 s
   * - Repeat, release run beside it
     - PASS (32 checks)
     - 6 of 6 items, 2,655 s

No input changed during the repeat, and nothing wrote to the clone or to
any input. Under the build, only the simulators' caches of the own checks
changed. The failing run's command lines differ from the passing runs' only
in the output folder, and the netlist and DEF that it exported, and its
copies of the Liberty, are byte for byte those of the alone run. Both the
synthesized netlist and the DEF were last written before it started.

The failing run's last proof step worked on a smaller problem than every
passing run's (an AIG of 23,505 against 24,044 nodes), and its list of
points not proved holds 12,287 registers that it did not match, so it paired
registers differently on the same data. The check's solver calls use fixed
conflict limits, not time limits, and in the failing run its last step
ended 2.8 s after the whole run's fault check began. In the repeat the fault
check ran after both equivalence checks had ended, so that overlap did not
come again, and it is not shown to be the cause.

What followed
-------------

The cause is not found. Sign-off runs on one build now take a lock
(``make signoff`` and ``make release-run``) and run one at a time, and the
README says so. In release 1.2 the check had to pair 1,024 flops whose
type suffix the 1.2 synthesis had changed from 1.1's. In release 1.3 the
final netlist comes from the same synthesis as the reference, and ``make
check-flow`` holds every synthesized flop to its name in the final netlist.
Memory and load during the repeat stayed within the machine (at most 33 of
47 GB, load 9 to 18 on 15 cores), with other builds running beside it.
