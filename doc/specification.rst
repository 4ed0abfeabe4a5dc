==========================
Sunfish-txlc specification
==========================

.. include:: spec/overview.rst
.. include:: spec/formats.rst
.. include:: spec/link_shell.rst
.. include:: spec/latency.rst
.. include:: spec/datapath_rtl.rst
.. include:: spec/bitexact.rst
.. include:: spec/estimator.rst
.. include:: spec/tap_controller.rst
.. include:: spec/safety.rst
.. include:: spec/supervisor.rst
.. include:: spec/dac_master.rst
.. include:: spec/capture_sdram.rst
.. include:: spec/register_bus.rst
.. include:: spec/clock_plan.rst
.. include:: spec/clocking_rtl.rst
.. include:: spec/resets.rst
.. include:: spec/pins.rst
.. include:: spec/floorplan.rst
.. include:: spec/analog_model.rst
.. include:: spec/verification.rst
