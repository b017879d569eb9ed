Release trace comparison of 1.1
===============================

``make trace-release`` runs the trace testbench on the RTL of release 1.0.1 (22f95d1) and on the
current RTL, over every snapshot of the ``small`` and ``workload`` cases, and compares the beam
port. It ran inside ``make signoff`` on the clean build of dbe2ffa, and again on that of ec68507
(``runs/release_1_1.rst``), which printed the same lines but for the build folder's absolute path:

.. code-block:: text

   case small
     release: build/trace_release/release_small.trace, 7607 lines, 6 beams (0 cut by the end of the case), 3072 samples
     current: build/trace_release/current_small.trace, 7783 lines, 6 beams (0 cut by the end of the case), 3072 samples
     start shifted: ch 0 ramp 30 hyp 13: cycle 188398 in the release, 188294 now, -104 cycles
     BEAMS MATCH: 6 beams identical in content, 1 start at another cycle
   case workload
     release: build/trace_release/release_workload.trace, 100207 lines, 100 beams (0 cut by the end of the case), 51200 samples
     current: build/trace_release/current_workload.trace, 102766 lines, 100 beams (0 cut by the end of the case), 51200 samples
     start shifted: ch 0 ramp 49 hyp 11: cycle 289000 in the release, 289050 now, +50 cycles
     start shifted: ch 0 ramp 49 hyp 16: cycle 290287 in the release, 290269 now, -18 cycles
     start shifted: ch 1 ramp 52 hyp 10: cycle 307773 in the release, 307774 now, +1 cycles
     start shifted: ch 1 ramp 58 hyp 12: cycle 339959 in the release, 340002 now, +43 cycles
     start shifted: ch 0 ramp 60 hyp 13: cycle 349325 in the release, 349269 now, -56 cycles
     start shifted: ch 0 ramp 62 hyp 9: cycle 358732 in the release, 358826 now, +94 cycles
     start shifted: ch 0 ramp 62 hyp 11: cycle 360162 in the release, 360082 now, -80 cycles
     start shifted: ch 1 ramp 62 hyp 7: cycle 361473 in the release, 362038 now, +565 cycles
     start shifted: ch 1 ramp 63 hyp 0: cycle 366765 in the release, 366882 now, +117 cycles
     start shifted: ch 0 ramp 65 hyp 14: cycle 374825 in the release, 374906 now, +81 cycles
     start shifted: ch 1 ramp 65 hyp 2: cycle 377493 in the release, 377546 now, +53 cycles
     start shifted: ch 1 ramp 65 hyp 12: cycle 378738 in the release, 378757 now, +19 cycles
     start shifted: ch 0 ramp 66 hyp 10: cycle 380254 in the release, 380672 now, +418 cycles
     start shifted: ch 0 ramp 67 hyp 11: cycle 385551 in the release, 385874 now, +323 cycles
     start shifted: ch 1 ramp 67 hyp 10: cycle 388233 in the release, 388427 now, +194 cycles
     start shifted: ch 0 ramp 68 hyp 13: cycle 390917 in the release, 391209 now, +292 cycles
     start shifted: ch 1 ramp 69 hyp 5: cycle 398953 in the release, 399142 now, +189 cycles
     start shifted: ch 0 ramp 70 hyp 9: cycle 401644 in the release, 401794 now, +150 cycles
     start shifted: ch 0 ramp 70 hyp 11: cycle 402959 in the release, 402973 now, +14 cycles
     start shifted: ch 0 ramp 71 hyp 10: cycle 407007 in the release, 407169 now, +162 cycles
     start shifted: ch 1 ramp 74 hyp 11: cycle 425782 in the release, 425852 now, +70 cycles
     start shifted: ch 1 ramp 74 hyp 13: cycle 427047 in the release, 427072 now, +25 cycles
     start shifted: ch 0 ramp 75 hyp 10: cycle 428505 in the release, 428997 now, +492 cycles
     start shifted: ch 0 ramp 77 hyp 11: cycle 440621 in the release, 440868 now, +247 cycles
     start shifted: ch 1 ramp 77 hyp 9: cycle 441944 in the release, 442138 now, +194 cycles
     start shifted: ch 1 ramp 79 hyp 10: cycle 453913 in the release, 453855 now, -58 cycles
     start shifted: ch 0 ramp 84 hyp 6: cycle 476740 in the release, 476960 now, +220 cycles
     start shifted: ch 0 ramp 84 hyp 13: cycle 478027 in the release, 478153 now, +126 cycles
     start shifted: ch 0 ramp 85 hyp 14: cycle 482105 in the release, 482315 now, +210 cycles
     start shifted: ch 1 ramp 85 hyp 5: cycle 484777 in the release, 485037 now, +260 cycles
     start shifted: ch 1 ramp 85 hyp 8: cycle 486196 in the release, 486522 now, +326 cycles
     start shifted: ch 0 ramp 86 hyp 11: cycle 487474 in the release, 487812 now, +338 cycles
     start shifted: ch 0 ramp 87 hyp 9: cycle 492831 in the release, 493216 now, +385 cycles
     start shifted: ch 1 ramp 90 hyp 13: cycle 512936 in the release, 512871 now, -65 cycles
     start shifted: ch 1 ramp 93 hyp 9: cycle 527698 in the release, 527788 now, +90 cycles
     start shifted: ch 1 ramp 93 hyp 15: cycle 528946 in the release, 529079 now, +133 cycles
     start shifted: ch 0 ramp 94 hyp 14: cycle 530457 in the release, 531071 now, +614 cycles
     start shifted: ch 0 ramp 97 hyp 16: cycle 546476 in the release, 546580 now, +104 cycles
     start shifted: ch 1 ramp 97 hyp 5: cycle 549145 in the release, 549307 now, +162 cycles
     start shifted: ch 1 ramp 99 hyp 13: cycle 559883 in the release, 559884 now, +1 cycles
     start shifted: ch 0 ramp 100 hyp 13: cycle 562565 in the release, 562688 now, +123 cycles
     start shifted: ch 1 ramp 102 hyp 9: cycle 575973 in the release, 575990 now, +17 cycles
     start shifted: ch 0 ramp 110 hyp 6: cycle 616203 in the release, 616215 now, +12 cycles
     start shifted: ch 1 ramp 115 hyp 14: cycle 647242 in the release, 646959 now, -283 cycles
     start shifted: ch 0 ramp 116 hyp 9: cycle 648498 in the release, 648801 now, +303 cycles
     BEAMS MATCH: 100 beams identical in content, 45 start at another cycle
   TRACE RELEASE PASS: cases small workload

Every one of the 106 beams is identical in content to release 1.0.1, sample for sample, with the
same fields. 46 beams start at another cycle, from 283 cycles earlier to 614 cycles later; the
schedule may move and the 11-cycle latency may not, which the latency checks of the bench runner
hold in every run.

The cause lies in the beam unit's schedule, as read from the design. The combiner now takes a ring
read every four cycles instead of two, so a visit that catches a beam up takes about twice the
cycles (2,137 against about 1,150 for a new beam), and a beam whose slot waits behind another
slot's visit starts later. The visit order over the slots then differs from release 1.0.1, so some
beams are picked sooner than before and start earlier. The covariance and solve time per candidate
moved little (at most 1,805 to 1,815 cycles in the bench runs against 1,802 to 1,810 at 1.0.1, and
2,111 in ``late_channel`` in both).
No beam was traced one by one to its cause. The ``burst`` case is left out, because which
candidates a full queue drops depends on the schedule.
