RTL freeze
==========

The RTL is frozen at commit 4374e7f, the last commit that changed ``rtl/``.
From here an RTL change needs a reason from a report, a review case or a
failing test, and its commit names that reason.

The freeze follows the first clock tree and global route of the full design
(run record "First clock tree and global route"). Those runs asked for no RTL change. Their misses are
in the clock tree and the flow's hold repair, not in the logic, and the
placement of the same RTL met setup with +52.8 ps (run base-5).

Coverage
--------

We ran ``signoff run signoff/dsc.toml --only coverage`` on the frozen RTL
with the ten bench runs of the merged bench:

.. list-table::
   :header-rows: 1

   * - figure
     - bar
     - result
   * - lines
     - 90%
     - 99.6%
   * - branches
     - 90%
     - 99.3%

The project excludes nothing. The sign-off command leaves out seven points in
constant functions and in code that constants switch off, and says so in its
note. CI runs coverage with the bench and mutants from this commit on
(``make function``).
