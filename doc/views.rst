Hand-off views
==============

Each level is handed to chip integration as a set of views of its final layout. ``make views`` builds them for the
three levels into ``build/LEVEL/views/`` and checks them there, and ``make views-LEVEL`` builds one level. The views are generated files and are never committed. ``make signoff`` builds them after the
whole sign-off runs, and CI does not.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Content
   * - ``LEVEL.gds``
     - the final GDS, copied
   * - ``LEVEL.lef``
     - abstract of macro ``css_top``, with every signal pin on its layer and edge, antenna figures, and ``VDD`` and
       ``VSS`` on the top grid layer (M9 on ASAP7, TopMetal1 on IHP), each layer in use blocked over the die
   * - ``LEVEL_slow.lib``, ``LEVEL_fast.lib``
     - timing model of cell ``css_top`` at the slow and fast corner, library ``LEVEL_slow`` or ``LEVEL_fast``
   * - ``LEVEL.v``
     - the final netlist without fill, decap, tap and antenna cells, for timing and simulation
   * - ``LEVEL_physical.v``
     - the final netlist with every physical cell and the supply connections, for LVS
   * - ``LEVEL_slow.spef``, ``LEVEL_fast.spef``
     - sign-off's extraction of the final layout at the slow and fast corner
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the constraints of each mode as the final timing reads them, written out flat
   * - ``css_asap7_vt_mix.rpt``, ``css_asap7_1180_vt_mix.rpt``
     - the threshold voltage mix of an ASAP7 layout, from ``make vt-report``

The final layout of ``css_asap7`` is the Vt recovery variant in ``results/asap7/css_asap7/vt/``, that of
``css_asap7_1180`` the same variant in ``results/asap7/css_asap7_1180/vt/``, and that of ``css_ihp`` the second ECO round in ``results/ihp-sg13g2/css_ihp/eco/``. ``VIEWS_LAYOUT_LEVEL`` names another
folder of ``6_final`` files, and ``VIEWS_DB_LEVEL``, ``VIEWS_DEF_LEVEL`` and ``VIEWS_GDS_LEVEL`` name the files one
by one. With ``VIEWS_DB_LEVEL`` empty the views are read from the DEF and the kit's LEF files. A missing file fails
the target, which builds no layout itself.

Extraction
----------

The SPEF and the timing models come from one extraction, sign-off's own. ``make views`` runs ``signoff run
--only parasitics`` on the final DEF and GDS, so that the SPEF carries sign-off's capacitance factor at the slow
corner (1.12), which the flow's own extraction leaves out. ``VIEWS_PARASITICS_LEVEL`` names the ``parasitics/``
folder of an earlier sign-off run of the same DEF instead, which saves the extraction's six minutes on IHP.

Timing models
-------------

Each model is written in a session of its own with only that corner's libraries and SPEF loaded. The session reads
the functional mode's constraints as the final timing does, from the built clock tree and with ``scan_en`` and
``test_mode`` held at 0, but from a copy without ``set_driving_cell``, so that no port driver of the block's
constraints can enter an arc and the integrator's own driver does not count twice. With the layout tool of
``tools/README.rst`` the model came out the same with and without those lines (IHP, slow corner). A fast model
written with both corners loaded kept its port arcs but took the slow corner's minimum period (5.68 ns for 2.47 ns
on IHP), which the check below finds.

A model's setup and hold arcs keep the block's 5% derates. Its clock-to-output arcs are cell delays, which the
integrator's derates scale, so they come without the block's. Clock uncertainty, port delays and port loads are
left to the integrator, and the minimum period of each clock includes the block's uncertainty. The layout tool
leaves path exceptions with ``-to`` or ``-through`` out of a model and warns so. In the functional mode those
exceptions end at the synchronizers inside the block or pass the test controls, which are held constant, so no
port arc changes. The models cover the functional mode only. The shift mode is timed at the top from
``LEVEL_shift.sdc``, the netlist and the SPEF.

The layout tool times the three copies of a voted signal as switching together, which gave the voted IHP outputs
(``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tuser``, ``s_axis_tready`` and ``hreadyout``) an early
clock-to-output up to 0.29 ns earlier than sign-off's timing of the same layout. The model sessions turn that off
(``tools/timing_model.tcl``), so the models follow sign-off.

Checks
------

``make check-views-LEVEL`` checks the views of one level, and ``make views`` runs it after building them.

* The abstract's pins equal the DEF's in name, layer and edge, and ``VDD`` and ``VSS`` lie on the top grid layer
  alone.
* OpenSTA links the netlist against the kit's libraries of each corner with no instance left without a cell, and
  reads the level's model.
* At each corner, OpenSTA times the routed netlist with the same SPEF and constraints. At every input it finds the
  setup and hold that a model defines (data from the port, less the capturing clock's arrival, plus the register's
  check, the largest over the port's registers), at every output the latest and earliest arrival after each clock
  edge, and the minimum period of each clock. Every model arc must agree within 1% of its clock's period, read with
  no transition at the ports and the port's own load, and every figure must have its arc.

``make check-dropin-views`` holds the abstract of ``css_asap7_1180`` to that of ``css_asap7``: the same macro size,
every pin by name, direction, layer and shape, the supply pins included (``scripts/check_dropin.py``).
``make check-dropin-views-fault`` moves one pin of a copy and must see the check fail.

``make check-views-fault`` damages copies of one level's views (IHP by default, ``VIEWS_FAULT_LEVEL`` names
another). It moves a signal pin of the abstract to the top layer, moves the first setup arc of the slow model by 3% of
the fabric clock's period, writes the fast model in a session with both corners loaded, and gives one instance of
the netlist a cell that no kit library holds. Each check must fail on its copy with the line that names the fault.

Results
-------

The figures come from ``make views`` on the release 1.6 layouts, with the extraction of their whole runs, in
``make signoff`` (closure-9).

.. list-table::
   :header-rows: 1
   :widths: 37 21 21 21

   * - Figure
     - ``css_asap7``
     - ``css_ihp``
     - ``css_asap7_1180``
   * - Signal and supply pins equal to the DEF's
     - 219 and 2
     - 219 and 2
     - 219 and 2
   * - Instances linked against the kit at each corner
     - 64,797
     - 91,898
     - 64,684
   * - Arcs compared at each corner: setup, hold, clock-to-output, minimum period
     - 206, 204, 352, 4
     - 206, 204, 352, 4
     - 206, 204, 352, 4
   * - Largest difference at the slow corner, share of the period
     - 0.135% (minimum period of ``clk``)
     - 0.104% (minimum period of ``hclk``)
     - 0.093% (clock-to-output of ``m_axis_tdata[21]``)
   * - Largest difference at the fast corner, share of the period
     - 0.041% (clock-to-output of ``scan_out[1]``)
     - 0.056% (setup of ``haddr[3]``)
     - 0.059% (clock-to-output of ``m_axis_tdata[24]``)

A model gives each clock's minimum period at the largest transition of its pin, and the check reads the design at the
constraints' transition of 0 ps. The two agree where every branch of a clock passes the port's transition through
one cell: ``clk`` enters a trunk buffer on every level, and ``hclk`` a root buffer on the ASAP7 levels (*Powell-CSS
design plan*, Gates that synthesis infers). ``make check-dropin-views`` found the grade's abstract equal to that of
``css_asap7``, and ``make check-dropin-views-fault`` saw it fail on the moved pin (closure-9). The figures of release
1.1 (closure-3) were 0.112%, 0.067% and 0.098% at the slow corner.

``make check-views-fault`` on the IHP views failed each check as it should (closure-3, and again on the release 1.6
views, closure-9, whose lines these are).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Damage
     - Line of the failing check
   * - pin moved
     - ``clk: layers ['TopMetal1'] in the abstract, ['Metal3'] in the DEF``
   * - setup arc moved
     - ``setup_rising hready hclk rise max: 1.8349 ns in the model, 1.4346 ns in the design, 3.00% of the period``
   * - both corners loaded
     - ``minimum_period clk clk rise min: 5.2177 ns in the model, 2.2615 ns in the design, 51.73% of the period``,
       and the same for ``hclk`` (7.9308 ns against 2.9644 ns)
   * - unknown cell
     - ``instance _07610_ of sg13g2_inv_1_missing, which no kit library holds``
