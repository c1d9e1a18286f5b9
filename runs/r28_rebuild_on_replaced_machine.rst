r28: release 1.3 rebuilt on a replaced machine
==============================================

The machine that ran r27 was replaced, and its build folders went with it. We rebuilt release 1.3 from a
clean clone of commit c5547f6 with ``make views`` on 8 threads, into an empty build folder under
/var/cache. The tool versions are those in tools/README.rst.

The layout came out byte for byte as release run r27's. 8_vt.def has the SHA-256
0de3249f678b3e9095deeef162656a960a4897020a83a2dea21e344d0282b85f, as in r23, r26, r27 and layout L4 of
run r22. ``make views`` took 4 min 24 s.

Checks on the rebuilt database
------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - commit
     - result
   * - ``make check-views``
     - c5547f6
     - LEF matches the DEF, every port arc of both models within 2.0 ps of the block, 4 min 21 s
   * - ``make check-release-views``
     - a70fc5f
     - passes with the reader that fails on an arc given twice, 1,081 arcs at SS and 1,017 at FF moved by more than 2 ps, core_clk's mean arrival +1.3 ps at SS and +0.5 ps at FF against release 1.2, as in r27, 3 min 24 s
   * - ``tests/views_on_bad_inputs.sh``
     - a70fc5f
     - 5 passed, 0 failed, the new case included
   * - ``.ci/run``
     - 962a8a1
     - exit 0 in 9 min 13 s, in a clean clone with an empty HOME and no environment but PATH

The new case of the bad-input script puts a copy of rpt_data[0]'s late rise arc, 5 ps larger, above
the true line. The reader of commit 962a8a1 kept the last line and passed the file
(``PASS: ss: every port arc of the model lies within 2.0 ps of the block``), and the reader of a70fc5f fails it:

.. code-block:: text

   FAIL: /tmp/views_on_bad_inputs/arc_twice_ss.ports: arc rpt_data[0] late rise given twice

``make -n signoff`` at commit 56f1ab1 printed the sign-off command and the list of release checks, and
started neither.

Not run
-------

We did not run sign-off on this machine. The release's figures stay those of r27, and r28 only shows
that its database and views are rebuilt from the commit.
