top_skew_4: the clock lead trim on a delay line of one stage
=============================================================

Release 1.5 lays out both levels afresh from the mended RTL. The top's tree
stage built a delay line of one ``BUFx4_ASAP7_75t_R`` stage this time, where
release 1.4's had none, and after routing the top's registers trailed the
copies' by 3.1 ps at SS against the aim of a 10 ps lead. The post-route trim
kept the line::

    eco: delay line of 1, 49 changes tried, best: keep, lead -3.1 ps expected
    eco: register lead at SS -3.1 ps before, -3.1 ps after, aim 10.0 ps (line kept; nets rerouted: none)

Flat timing agreed: ``top -3.2 ps ahead`` at SS, skew 49.0 ps.

Cause
-----

The trim resizes or drops only the line's last stage after the first, and
adds stages behind the last one. The first stage hangs on the port's net,
which also feeds the copies' trunk, and stays so that net keeps its wires. A
line of one stage could therefore only grow, which puts the top's registers
later still, and every added stage took the lead further from the aim.

Fix
---

The trim also tries every buffer and hold-cell size of the registers' root
buffer ``clk_registers_root``. Its input is the line's output net, so the
port's net keeps its wires, and its sizes step far finer than a stage. A
session outside the flow on the routed layout (5_3_fill, sign-off's
extraction at SS) measured every trial before the change was made:

.. list-table:: Lead at SS by trial (ps)
   :header-rows: 1

   * - trial
     - lead
   * - keep (``BUFx12_ASAP7_75t_R`` root)
     - -3.1
   * - root ``BUFx4_ASAP7_75t_R``, ``BUFx4_ASAP7_75t_SL``
     - -8.9, 4.4
   * - root ``BUFx16f_ASAP7_75t_SL``, ``BUFx10_ASAP7_75t_SL``
     - 8.8, 9.3
   * - root ``BUFx6f_ASAP7_75t_L``
     - 10.0
   * - root ``BUFx12f_ASAP7_75t_SL``, ``BUFx4f_ASAP7_75t_SL``
     - 11.4, 11.6
   * - the first stage resized (not allowed), ``BUFx4_ASAP7_75t_SL``
     - 10.5
   * - the first stage dropped (not allowed)
     - 30.3

The root's sizes span -8.9 to +11.6 ps. The flow's slow session then chose
the same size::

    eco: register lead at SS -3.1 ps before, 10.0 ps after, aim 10.0 ps (clk_registers_root BUFx12_ASAP7_75t_R resized to BUFx6f_ASAP7_75t_L; nets rerouted: clk_delay_1_clk, clk_registers_root_clk)

Runs
----

``make eco-top gds-top bumps-top`` and ``make flat-timing`` at a29b121 in the
working build, on a first layout of release 1.5 whose partition outline had
grown to 108.216 by 140.400 um, and again at 44a4fff, which keeps the
partition's outline at its RTL-freeze size (108.00 by 139.86 um), and at
36bde6e, which keeps the top's port nets out of the repairs. The trial table
above is from the first layout. On the last, the trim read -3.3 ps before
and chose the same root size as on the first::

    eco: delay line of 1, 96 changes tried, best: root BUFx6f_ASAP7_75t_L, lead 10.1 ps expected
    eco: register lead at SS -3.3 ps before, 10.3 ps after, aim 10.0 ps (clk_registers_root BUFx12_ASAP7_75t_R resized to BUFx6f_ASAP7_75t_L; nets rerouted: clk_delay_1_clk, clk_registers_root_clk)

.. list-table:: The top, before and after the root trials
   :header-rows: 1

   * - figure
     - first layout, before
     - first layout, after
     - release 1.5's layout, after
   * - lead at SS, trim / flat
     - -3.1 / -3.2 ps
     - 10.0 / 9.9 ps
     - 10.3 / 10.1 ps
   * - lead at FF, flat
     - 3.4 ps
     - 9.7 ps
     - 11.7 ps
   * - ``clk`` skew over 59,773 registers, flat, SS / FF
     - 49.0 / 32.5 ps
     - 62.1 / 38.7 ps
     - 51.1 / 35.9 ps
   * - flat setup, inside and between the levels (SS)
     - +30.5 ps
     - +30.5 ps
     - +33.9 ps
   * - flat hold (FF)
     - +9.2 ps
     - +9.2 ps
     - +10.7 ps
   * - the top's hold cells after the repair
     - 1,227
     - 1,113
     - 1,198

On the first layout the skew grew with the lead, because the top's
registers, whose own spread is the wider, moved 13 ps earlier against the
copies'. The earlier top made the copies' paths into it easier to hold,
which the 114 fewer hold cells show. On the last layout the skew is
51.1 ps, 48.9 ps under the limit of 100 ps.

The release run (release_1_5) rebuilt the last layout and signed it off.
