R14 repeatability of the flow
=============================

Two clean clones of one commit were run side by side on one machine with
``make droute THREADS=4``, and every stage's database was written out as DEF
and Verilog (``write_def``, ``write_verilog`` in a one-thread session) and
hashed. Earlier, the full runs of ``0c83852`` and ``b0c29df`` had placed with
+13.9 and +1.4 ps of setup and had differed by 54 ps after detailed routing,
with the same stage scripts.

Cause
-----

The first pair, at commit ``b0c29df``, differed already in ``1_synth.v``
(24,667 lines, all in the names of internal nets, with the same cells by type
and count). Synthesis was then run twice more from one script, with the design
written as RTLIL after every step. The two runs were identical up to and
including ``synth -run fine:``, and differed from the ``splitnets`` command on,
which adds its single-bit wires in an order that changes from run to run.
Every later automatic name, ABC's input order and with it the mapping followed
that order. Because OpenROAD processes nets and cells in database order, the
placement and everything after it then differed too. ``read_slang -j 1`` did
not remove the difference, while a ``sort`` after each ``splitnets`` made the
two netlists identical.

Fix and result
--------------

``flow/synth.tcl`` sorts the design after both ``splitnets`` commands (commit
``696c647``). The netlist now has 56,457 cells against 56,359 before, since
ABC sees the sorted order. Two clean clones of ``696c647`` then gave the same
DEF and netlist at every stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - DEF hash, both runs
     - Netlist hash, both runs
   * - floorplan
     - ``00e7d2bfde54325a``
     - ``636b1048ec259599``
   * - placement
     - ``7fba5197c48e1b4d``
     - ``da02cd33dcc55d90``
   * - clock tree
     - ``b64103c7133a027e``
     - ``c2dd687d54c6d2bd``
   * - global route
     - ``598e3e71ce71cc75``
     - ``0daa774d050d6b5a``
   * - detailed route
     - ``81f547403405ae7f``
     - ``0daa774d050d6b5a``

Both placed with +2.6 ps of setup at SS and left +7.2 ps of setup and +13.0 ps
of hold at FF after global-route repair, with 2,494 hold buffers and 0 router
markers. The hashes are the first 16 hex digits of SHA-256.

Not covered
-----------

The pair ran at four threads only. A run at eight threads was compared with
neither of them, and it is not known whether placement or routing gives the
same result at another thread count. The ECO stage, fill, the hand-off views
and the sign-off were not run twice. The scratch scripts that wrote and hashed
the stage views are not part of the repository.
