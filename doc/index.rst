Capoeira-RRA documents
======================

Capoeira-RRA is a GDDR6 read return and retry aligner for eight x16 channels in
ASAP7 at 1,062.5 MHz.

- `Interface <interface.rst>`_ gives the ports, registers and behavior seen
  from outside, fully enough to verify from.
- `Design plan <plan.rst>`_ is the specification of the structure, clocking,
  floorplan and budgets.
- `Design review <design_review.rst>`_ lists the faults found in the plan and
  since, their fixes, the tests that cover them and what has passed.
- `Protocol models <protocol_models.rst>`_ describes the model checking of the
  reissue and release protocol.
- `Chip integration <integration.rst>`_ gives the environment's duties, the
  boundary and the hand-off views.
- `Runs <../runs/table.rst>`_ holds the figures of every flow run, with a
  record of each run beside it.
