=========================
Williton-RAS design guide
=========================

Williton-RAS is the curvilinear mask rasterizer of the multi-beam mask writer's
data-path ASIC, built as an ASAP7 hard macro of eight identical tiles and a top
with seven SRAMs. It turns cubic contour segments into 8-bit dose pixels at 32
pixels a cycle on a 1.0 GHz clock.

- `Specification <plan.rst>`_ gives the design, its arithmetic, throughput,
  floorplan, clocking, budgets, corners, verification plan and sign-off status.
- `Interface <interface.rst>`_ gives every port, format and reset rule, and the
  outcome wherever requests meet, for you to verify the block against.
- `Integration <integration.rst>`_ tells you how to place the macro in the chip
  and which views the build hands over.
- `Design review <design_review.rst>`_ lists the faults found in the plan, their
  fixes and the runs that cover them.

The records of the runs that decided something, with a table of their figures,
are kept in `runs <../runs/index.rst>`_, and the design tools with their
versions and the step each one runs are listed in `tools <../tools/README.rst>`_.
