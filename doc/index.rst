Issue scheduler
===============

These documents specify ``issue_scheduler``, the integer issue scheduler of the core, with its droop sensor.

* `Plan of the issue scheduler <plan.rst>`_, with the pipeline, units, clocks, floorplan, power grid and the derived budgets
* `Interface of the issue scheduler <interface.rst>`_, with the ports, registers and behaviour cycle by cycle
* `Droop sensor <sensor.rst>`_, with the sensor's views and budgets
* `Integration notes <integration.rst>`_, with what the block needs from its neighbours, and the hand-off views
* `Design review <design_review.rst>`_, with the faults found in the plan, their fixes and the tests that cover them
* `Release 1.1 <release-1.1.rst>`_, the ECO that makes the register ring work at any clock ratio, with its sign-off verdict and what remains
* `Release 1.0 <release-1.0.rst>`_, with the release's commit, its sign-off verdict and what remains listed

Measured results are recorded in ``runs/``.
