Timing views against the block's own timing
===========================================

``make views`` writes one timing view per corner, each in a session that has
only that corner's libraries loaded, from a copy of the functional
constraints without ``set_driving_cell``. What the writer puts
into the file was checked, and the port arcs of both views were compared with
the final database's own timing (layout of ``4e4929a``, scripts at ``6966768``).

Operating conditions
--------------------

The writer gave both views the timer's default conditions and no operating
conditions group, so the SS view claimed 0.7 V and 25 C. The views step now
takes the nominal figures, the supply voltage and the operating conditions
from the kit's library of the same corner:

.. list-table::
   :header-rows: 1

   * - Attribute
     - As written, both corners
     - SS view
     - FF view
   * - ``nom_voltage``, ``voltage_map`` VDD
     - 0.70
     - 0.63
     - 0.77
   * - ``nom_temperature``
     - 25.0
     - 100
     - 0
   * - ``operating_conditions``, default
     - none
     - ``PVT_0P63V_100C``
     - ``PVT_0P77V_0C``

The clock insertion delay appears in two ways. Each clock pin has
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs (for ``clk`` at a
20 ps slew: 274.3 and 359.9 ps rising at SS, 160.2 and 206.2 ps at FF), and
the setup, hold and clock-to-output arcs are taken from the clock port, so
they include the tree. The early clock-to-output times stand in a second
``rising_edge`` group that carries an ``sdf_cond``.

Port comparison
---------------

``make check-views`` times the final database at the view's corner with
extracted parasitics, a 20 ps slew on the clock and data ports, the
constraints' 10 fF load, no input or output delay and no clock uncertainty,
and looks up the view's tables at the same slews and at 10 fF plus the pin's
own capacitance. It allows 1 ps or 1%. Setup and hold are the requirement at
the port relative to the clock port's edge, and clock-to-output is the
arrival at the port.

The first comparison kept the block's 5% derates for every arc. Setup and
hold then agreed, but clock-to-output did not:

.. code-block:: text

   FAIL out_data[0]: clock_to_output_max rise block 504.3 ps view 480.6 ps difference -23.7 ps
   FAIL out_data[0]: clock_to_output_min rise block 437.7 ps view 460.6 ps difference +22.9 ps
   FAIL hrdata[0]: clock_to_output_max rise block 235.1 ps view 224.1 ps difference -10.9 ps

The writer leaves the derates out of the delay arcs and keeps them in the
setup and hold arcs. That is what a top needs, because its timer derates a
macro's delay arcs again and never its timing checks (480.6 ps x 1.05 =
504.6 ps). The check therefore times the outputs with the derates set to 1,
and every item then passed at both corners:

.. list-table::
   :header-rows: 1

   * - Port
     - Arc
     - SS block (ps)
     - SS view (ps)
     - FF block (ps)
     - FF view (ps)
   * - ``in_data[0]``
     - setup, rise / fall
     - -118.4 / -109.4
     - -118.4 / -109.4
     - -80.3 / -77.8
     - -80.3 / -77.8
   * - ``in_data[0]``
     - hold, rise / fall
     - 196.4 / 206.4
     - 196.4 / 206.4
     - 125.1 / 134.9
     - 125.1 / 134.9
   * - ``hwdata[0]``
     - setup, rise / fall
     - 9.0 / 10.2
     - 8.9 / 10.2
     - 1.2 / 0.0
     - 1.1 / 0.0
   * - ``hwdata[0]``
     - hold, rise / fall
     - 25.0 / 32.6
     - 25.0 / 32.6
     - 18.3 / 25.9
     - 18.3 / 25.9
   * - ``out_data[0]``
     - clock to output, late, rise / fall
     - 480.2 / 469.4
     - 480.6 / 469.6
     - 268.9 / 269.2
     - 268.9 / 269.4
   * - ``out_data[0]``
     - clock to output, early, rise / fall
     - 460.7 / 449.7
     - 460.6 / 449.4
     - 258.9 / 259.2
     - 258.6 / 259.0
   * - ``hrdata[0]``
     - clock to output, late, rise / fall
     - 223.9 / 217.4
     - 224.1 / 217.6
     - 121.3 / 121.1
     - 121.4 / 121.1
   * - ``hrdata[0]``
     - clock to output, early, rise / fall
     - 212.8 / 206.5
     - 212.8 / 206.5
     - 116.1 / 115.8
     - 116.0 / 115.8

The largest difference is 0.3 ps. The check fails on its case
``views_other_corner``, which holds the FF view to the SS timing
(``make check-views-cases``):

.. code-block:: text

   views_other_corner: FAIL in_data[0]: setup rise block -118.4 ps view -80.3 ps difference +38.1 ps

Not checked
-----------

Only these four ports were compared, in the functional mode, which is the
only mode that the views describe. The memories have typical-only timing, so
every figure of a path through them is an estimate. The abstract was not
compared with the layout here.
