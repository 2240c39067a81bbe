Sign-off 16: the ECO 01 replay on release 2.0
=============================================

After release 2.0's own sign-off (sign-off 15), the same ``make signoff
VARIANT=compact`` on the clean checkout of f8ffca1 checked the recovered DEF
and GDS against ``eco/eco01/start_compact.sha256`` (both OK), replayed ECO 01
(``make eco01``: the patched sources, the patched RTL synthesized again, the
metal-only layout in three routes, the wiring check against the committed
``[frozen]`` table) and ran ``make eco01-signoff``: the whole sign-off of the
replay's layout as ``kasai_msg-eco01-compact`` with ``-D
database=eco01_compact``, the patched design file and bench, release 2.0's
goals, and then the project's own scripts. The replay's layout came out byte
for byte as in the work tree (DEF ``ae2773c9...``), with the same 222 nets.

First run, on f8ffca1
---------------------

Every check passed but ``frozen``:

.. code-block:: text

   FAIL  frozen  listed: 7 frozen.except names that match no change: _0073_, _0074_, _0076_, _0123_, u_cdc._256_ and 2 more
   SIGNOFF FAIL kasai_msg-eco01-compact (not signed off): 28 passed; failed: frozen

Of the 33 held nets that the stage had freed around the violations of its
first two routes, the third route put seven back exactly as they were, and
sign-off refuses an exception that matches no change. The stage now drops
such nets from the ECO's list once the layout is written
(``eco_wiring.py --prune-released``, commit d31b375), and the replay's
``[frozen]`` table lists 215 nets: 189 changed and 26 freed and rerouted.

Second run, on d31b375
----------------------

A clean clone of d31b375 took the first run's recovered database and the
replay's layout (both byte for byte the work tree's), pruned the list
(``7 of 33 freed nets routed as they were, left out of the list``), passed
``make eco01-wiring`` against the committed table of 215 nets, and ran the
whole sign-off of the replay's configuration with ``--record``:

.. code-block:: text

   PASS  frozen       (pins, outline, base layers, M1 to M9, V1 to V9: 0 changes outside the 215 nets)
   SIGNOFF PASS kasai_msg-eco01-compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   cells added, removed, resized, moved: 0, 0, 0, 0; nets rerouted: 215

It took 30 minutes and wrote the replay's figures to ``runs/signoff.csv``
(``kasai_msg-eco01-compact``). The ``--release`` run of the replay was not
made; the replay is not a release.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (sign-off 15)
     - replay
   * - setup, func, SS / TT / FF (ps)
     - +5.2 / +156.0 / +233.9
     - +2.1 / +156.3 / +234.8
   * - output ports, setup at SS (ps)
     - +55.0
     - +54.3
   * - hold, func, SS / TT / FF (ps)
     - +28.3 / +18.1 / +10.1
     - +28.3 / +18.1 / +10.1
   * - worst slew, capacitance at SS
     - 0.3035 ns, 9.19 fF
     - 0.3035 ns, 9.41 fF
   * - power at the workload, leakage (mW)
     - 49.318, 0.787
     - 49.319, 0.787 (goals 55.0 and 0.815117)
   * - IR drop, VDD / VSS
     - 1.15% / 0.47%
     - 1.15% / 0.47%
   * - cells added, removed, resized, moved; nets rerouted
     - 
     - 0, 0, 0, 0; 215
   * - synthesized cells (patched RTL), registers
     - 55,671
     - 55,834, 13,889

The replay's worst setup at SS is +2.1 ps, from ``u_cdc.copy_address[8]`` to
the template memory's ``addr_in[4]``: the new decode of 0x001C taps the
address registers of the crossing, whose outputs also address the template
memory, so the extra load slowed that path, which recovery had left near its
5 ps floor (the recovered database's worst setup is +5.2 ps). The ECO floor
of 60 ps holds at the ``u_regs`` ends alone. The path stayed positive, but a
second change that loads the same address bits would need a spare buffer in
front of its taps, or the floor extended to the template memory's address
pins.

Own scripts
-----------

The project's own scripts ran on the replay's layout within the first run's
``make signoff`` and passed:

.. code-block:: text

   clock_report: PASS, 6 sessions, 0 over
   vt_mix: PASS
   scan shift: PASS, 8 chains
   reset outputs: PASS

The port registers' mean arrival moved by at most 0.2 ps from release 2.0's
committed means (core 471.16, 340.66 and 266.91 ps at SS, TT and FF against
470.99, 340.55 and 266.83; fabric within 0.05 ps), every core port register
within 4.8, 6.6 and 10.2 ps of its mean. Because the first run's sign-off
failed, its ``make signoff`` ended with exit 1; the second run is the
sign-off alone, on the same layout, and did not repeat the scripts.
