Hand-off views
==============

Layout of 51b64a9
-----------------

The views were built with ``make views THREADS=4`` from the final database of the layout of 51b64a9, in which the
slot memory lies turned along the north edge with M4 stubs at its pins (run record "Outline at 52%"). Its
``final.odb`` has sha256 b6bbc53f3c3f... and its final DEF 693b380577d5..., and the full sign-off run of the same
layout read that DEF and the GDS 4f6beb294cb8... (run record "Full sign-off run"). ``make -n views`` listed only the
four model sessions and the copy, so make rebuilt nothing up to ``final.odb`` and left the GDS as it was. The final
database, DEF, netlist and GDS had the same sha256 after the build as before it. The four model sessions took 59 s
and ``make views-check THREADS=4`` 9 s. The scripts and targets are those of 8c6081e, unchanged.

Read-back
~~~~~~~~~

The abstract has the die's size, and its pins match the netlist's port bits. The supply straps are one VSS shape
fewer than on the upright layout, and the signal pins keep their layers::

    PASS LEF macro rosetown_ecr is 263.142 x 165.24 um, the die 263.142 x 165.24 um
    LEF supply pin VDD: 26 shapes on M9
    LEF supply pin VSS: 26 shapes on M9
    PASS LEF signal pins 487, netlist port bits 487, 0 without a pin of their direction
    LEF signal pins by layer: M4 97, M5 390

22 of the 23 checks passed. The SS model's hold on ``m_axis_tready`` failed, so the target stopped with an error:

====== ====== ============== ========= ==================================== ====================================
Mode   Corner Block WNS      Model     Setup need, model / block            Hold need, model / block
              setup / hold   pins
====== ====== ============== ========= ==================================== ====================================
func   SS     +36.1 / +27.9  487       ``m_axis_tready`` 170.35 / 170.35    ``m_axis_tready`` 216.48 / 207.84,
                                                                            FAIL
func   TT     +267.0 / +12.2 487       ``m_axis_tready`` 108.97 / 108.97    ``s_axis_tdata[133]`` 162.47 /
                                                                            162.47
func   FF     +342.6 / +6.9  487       ``m_axis_tready`` 75.98 / 75.98      ``s_axis_tdata[98]`` 137.24 / 137.24
shift  SS     +5,359.2 /     487       ``scan_in[4]`` 74.16 / 74.16         ``scan_in[1]`` 178.30 / 178.30
              +27.9
====== ====== ============== ========= ==================================== ====================================

Figures are in ps. Every block session met setup and hold, and its SPEF left 267 drivers without parasitics, none
of them with a load. The models read 0.63 V and 100 C (SS), 0.70 V and 25 C (TT) and 0.77 V and 0 C (FF). The SS
model's ``clk_core`` tree path is 224.6 to 336.6 ps at zero slew and its minimum period 1,139.9 ps (884.4 ps at TT,
755.4 ps at FF). The shift model has 32 timing groups on the scan ports, the functional one none.

Timing in the view sessions
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each view session printed the block's worst slack before it wrote its model. The sign-off figures are those of the
full sign-off run of the same layout (``slack`` items, run record "Full sign-off run"), which come from sign-off's own
extraction with the ``BUFx4_ASAP7_75t_R`` driver. In functional mode the two differ by up to 16.7 ps, at SS setup,
and the final stage had given the same +36.1 ps on the router's extraction.

====== ====== ===================== ==================== ===================== ===================
Mode   Corner Setup WNS, views      Setup WNS, sign-off  Hold WNS, views       Hold WNS, sign-off
====== ====== ===================== ==================== ===================== ===================
func   SS     +36.1 ps              +52.8 ps             +27.9 ps              +29.3 ps
func   TT     +267.5 ps             +267.9 ps            +12.4 ps              +14.5 ps
func   FF     +343.1 ps             +343.0 ps            +7.2 ps               +8.7 ps
shift  SS     +5,359.1 ps           +5,393.8 ps          +27.9 ps              +29.3 ps
====== ====== ===================== ==================== ===================== ===================

At TT and FF the read-back's block session reads the SDC view written at SS, so its slack is up to 0.5 ps below the
view session's.

The SS model's hold on ``m_axis_tready``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    Block hold from m_axis_tready to u_streamer.skid_data[9]$_DFFE_PP_/D: slack 48.48 ps, need 207.84 ps at the clock pin
    FAIL model hold on m_axis_tready 216.48 ps, the block's path 207.84 ps at the clock pin
    make: *** [Makefile:236: views-check] Error 1

The model asks the top for 8.64 ps more hold at ``m_axis_tready`` than any path of the block needs. We timed every
hold path from the port to the 269 registers that it reaches, from the read-back's block inputs (final netlist, SS
SPEF and SDC view) and again on the final database with the views' SPEF and constraints. None needs more than 207.84
ps for a rising input (207.63 ps falling), both at ``u_streamer.skid_data[9]``. The netlist and the SPEF therefore
agree with the block figure, and the extra hold comes from how the router writes the model.

The port reaches two inputs of the skid buffer's select gates, for example A1 and B1 of the OAI22
``u_streamer._2814_``. The router times inputs of one gate that carry one signal as switching together. Its hold paths
from ``m_axis_tready`` are the same with that treatment on or off (48.48 ps of slack at ``u_streamer.skid_data[9]``
both ways), but the model it writes is not. A model written in a scratch session with that treatment off gives 207.84
ps rising and 207.63 ps falling on ``m_axis_tready``, equal to the block's paths, but its setup on the same port drops
to 162.13 ps against the block's 170.35 ps. 46 of its 600 port setup and hold checks move by more than 0.5 ps, among
them ``s_axis_tvalid`` hold (164.29 against 168.66 ps) and the setup of both reset inputs (6 to 21 ps). Neither
setting gives a model that agrees with the block on both checks. The scratch models are not views, and the SS model in
``build/rosetown_ecr/views`` is the one that failed.

The error lies on the safe side for hold at the abutment, since a top timed with the SS model pads ``m_axis_tready``
by up to 8.64 ps more than it must. The TT and FF models and the shift model passed. The views script and the
read-back were not changed, so ``make views-check`` fails on this layout until the model and the block's paths
agree on that port.

Not checked
~~~~~~~~~~~

* The GDS was not read back by any tool. It is byte for byte the GDS that sign-off read.
* Each model is compared on two ports, at zero slew, with one setup and one hold check. The other inputs, other
  slews and the clock-to-output arcs were read with the model but not compared.
* The shift model exists at SS only, so the top has no view for scan hold at FF.
* The models leave out exceptions with ``-through`` or ``-to``. In these constraints those are the bounds between
  the two clocks, which lie inside the block.

Layout of 689b13e
-----------------

The views were built with ``make views THREADS=4`` from the final database of the layout of 689b13e, the one of run
record "Full sign-off run" (``final.odb`` sha256 a7dd6437a9b5..., final DEF 3381832df28a...). Before the build,
every stage's content stamp matched its inputs, so make rebuilt nothing up to ``final.odb``. The final database, DEF
and netlist had the same sha256 after the build as before it, and the GDS it copied (6ae10b9203f5...) is the one
that sign-off read. The four model sessions and the GDS step took 69 s.

Models without wires
~~~~~~~~~~~~~~~~~~~~

The script as it stood wrote every model from a session whose timer had no wires. The router extracts the routed
metal, but hands the result to the timer only through a SPEF that is written and read back, which its log notes
and the script missed. Its ``set_drive 0`` on the inputs also left the constraints' ``BUFx4_ASAP7_75t_R`` driver in
place, because a driving cell hides a drive resistance. Each session now writes the corner's SPEF and reads it
back, and reads the constraints from a copy without the ``set_driving_cell`` line, after extraction, so that the
port budgets' reference register is chosen on extracted clock wires.

The SS model before and after, with zero slew on the clock and the data pin:

=================================================== ==================== ====================
Figure of the SS model                              before (no wires)    after
=================================================== ==================== ====================
``s_axis_tdata[245]`` setup, rising data            -53.60 ps            -97.24 ps
``s_axis_tdata[245]`` hold, falling data            120.44 ps            183.07 ps
``m_axis_tready`` setup (worst stream input)        199.10 ps            179.47 ps
``clk_core`` clock tree path, min to max            90.9 to 191.1 ps     185.9 to 272.6 ps
``clk_core`` minimum period                         1,037.4 ps           1,121.7 ps
=================================================== ==================== ====================

The old model promised the top 63 ps less hold at the stream inputs than the block needs, so a top timed with it
could have passed with hold misses at the abutment.

Timing in the view sessions
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each session prints the block's worst slack just before it writes its model. The figures come from the router's
extraction and carry no input driver, and sign-off's from its own extraction with the ``BUFx4_ASAP7_75t_R`` driver,
so they differ by up to 12.2 ps. The final stage had given the same +54.3 ps setup at SS on the router's extraction.

====== ====== ===================== ==================== ===================== ===================
Mode   Corner Setup WNS, views      Setup WNS, sign-off  Hold WNS, views       Hold WNS, sign-off
====== ====== ===================== ==================== ===================== ===================
func   SS     +54.3 ps              +66.5 ps             +25.0 ps              +30.1 ps
func   TT     +305.9 ps             +302.8 ps            +16.3 ps              +16.1 ps
func   FF     +378.1 ps             +379.8 ps            +8.0 ps               +9.4 ps
shift  SS     +5,467.9 ps           +5,509.8 ps          +25.0 ps              +30.1 ps
====== ====== ===================== ==================== ===================== ===================

Shift mode
~~~~~~~~~~

The shift model (``rosetown_ecr_shift_SS.lib``) and its constraints (``rosetown_ecr_shift.sdc``) come from a session
with ``SIGNOFF_MODE=shift``. The top needs this model, because the functional one carries no timing on any scan port:
there the scan inputs are a false path and the scan outputs are held at 0. The shift model has setup and hold on all
eight ``scan_in`` bits and clock-to-output arcs on all eight ``scan_out`` bits, 32 timing groups on the scan ports
against none.

Read-back
~~~~~~~~~

By the time of the read-back ``build/rosetown_ecr`` held the layout of the 52% outline (run record "Outline at
52%"), and the views above lay in a saved copy of the earlier build folder (``build/rosetown_ecr_689b13e``). They were copied to a scratch folder,
and ``make -o views views-check OUT=<scratch> THREADS=4`` read them there, with ``-o views`` so that make would not
rebuild them. The lib stamps in the copy name the final database above. The nine sessions took 10 s:

* ``lef``: the technology LEF and the abstract alone, in the router. The macro's size is compared with the
  DEF's die, and its signal pins with the netlist's port bits by name and direction.
* ``block``: the final netlist with the cells' Liberty of the corner, the corner's SPEF and the mode's SDC view, in
  the router's timer. It reports the drivers without parasitics, the worst slack, and for the worst setup and hold
  path from the mode's inputs (the stream inputs in ``func``, the scan inputs in ``shift``) what the path needs at
  the block's clock pin: data delay from the port plus the register's setup less its clock latency, or its clock
  latency plus hold less the data delay.
* ``model``: the model alone in a small top that instantiates it with the netlist's ports, an ideal clock and
  undriven inputs. Its pins are compared with the netlist's ports, and its setup and hold checks on the same two
  ports with the block's needs, within 1 ps.

::

    PASS LEF macro rosetown_ecr is 270.864 x 170.1 um, the die 270.864 x 170.1 um
    LEF supply pin VDD: 26 shapes on M9
    LEF supply pin VSS: 27 shapes on M9
    PASS LEF signal pins 487, netlist port bits 487, 0 without a pin of their direction
    LEF signal pins by layer: M4 97, M5 390
    PASS SPEF SS: 274 drivers without parasitics, 0 of them with a load
    Block func at SS with its SPEF and SDC: setup WNS 54.34 ps, hold WNS 24.97 ps
    Block setup from m_axis_tready to u_streamer.done_cycles_q[1]$_DFFE_PP_/D: slack 167.96 ps, need 179.47 ps at the clock pin
    Block hold from s_axis_tdata[245] to u_ingress.in_data_q[245]$_DFF_P_/D: slack 24.97 ps, need 183.07 ps at the clock pin
    PASS model pins 487, netlist port bits 487, 0 without a pin of their direction
    PASS model setup on m_axis_tready 179.47 ps, the block's path 179.47 ps at the clock pin
    PASS model hold on s_axis_tdata[245] 183.07 ps, the block's path 183.07 ps at the clock pin

All 23 checks passed:

====== ====== ============== ========= ==================================== ====================================
Mode   Corner Block WNS      Model     Setup need, model / block            Hold need, model / block
              setup / hold   pins
====== ====== ============== ========= ==================================== ====================================
func   SS     +54.3 / +25.0  487       ``m_axis_tready`` 179.47 / 179.47    ``s_axis_tdata[245]`` 183.07 / 183.07
func   TT     +302.2 / +13.8 487       ``m_axis_tready`` 109.02 / 109.02    ``s_axis_tdata[198]`` 142.85 / 142.85
func   FF     +376.0 / +6.2  487       ``m_axis_tready`` 70.28 / 70.28      ``s_axis_tdata[198]`` 122.12 / 122.12
shift  SS     +5,467.9 /     487       ``scan_in[5]`` 111.57 / 111.57       ``scan_in[0]`` 129.23 / 129.23
              +25.0
====== ====== ============== ========= ==================================== ====================================

Figures are in ps. At TT and FF the block reads the SDC view written at SS, whose port budgets count from a
register chosen at SS, so its slack there is 1 to 4 ps below the view session's. With the register chosen at TT
itself, the same netlist and SPEF gave the view session's +305.9 and +16.3 ps. The 274 drivers without parasitics
are unused SRAM read-data bits and unused full-adder carries, which drive no net. The models read 0.63 V and 100 C
(SS), 0.70 V and 25 C (TT) and 0.77 V and 0 C (FF).

Failing cases
~~~~~~~~~~~~~

The SS model of the old script, put in place of the new one, fails the model read-back and stops the target::

    FAIL model setup on m_axis_tready 199.10 ps, the block's path 179.47 ps at the clock pin
    FAIL model hold on s_axis_tdata[245] 120.44 ps, the block's path 183.07 ps at the clock pin
    make: *** [Makefile:237: views-check] Error 1

A model session without the block session's figures stops with an error, and so fails too.

Not checked
~~~~~~~~~~~

* The views of the 52% outline now in ``build/rosetown_ecr`` were not built, since its full sign-off run had not
  been recorded.
* The GDS was not read back by any tool. It is byte for byte the GDS that sign-off read.
* Each model is compared on two ports, at zero slew, with one setup and one hold check. Other inputs, other slews
  and the clock-to-output arcs were read with the model but not compared.
* The shift model exists at SS only, so the top has no view for scan hold at FF.
* The router warns that its models leave out exceptions with ``-through`` or ``-to``. In these constraints those are
  the bounds between the two clocks, which lie inside the block.
