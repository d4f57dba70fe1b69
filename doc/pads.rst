GSC pad list
============

GSC has one pad cell and one bond pad for each of its 80 pins. The table
gives each pin as run 13's final chip database holds it. The numbering,
names and directions are those of the GSC interface specification, which
stays the reference for what each pin does, and the ring's rules are in the
GSC integration notes (Package and pad ring).

Bond pad centres are in um from the south-west corner of the die. The domain
is the supply pair that a pin belongs to. Every signal pin is in the pad
ring's domain and swings between IOVSS and IOVDD, and its pad cell shifts the
level to or from the core's VDD.

.. include:: pads_table.rst

The table is generated, so you must not edit it. ``make pad-list`` writes it
again from ``$(MEASURE_GSC_ODB)`` with ``scripts/pad_list.py``, and its first
line names the database and the commit of the checkout that holds it. When
that checkout has moved on since the database was built, give the building
commit as ``PAD_LIST_COMMIT``. Run 13's chip was finished by commit
``29803e9``.

``make measure-pinout`` holds each row against the interface
specification (number, name, direction, side, and the pad cell of each
signal pin) and against the database (each of those, the domain and the
bond pad centre), and fails on any difference or on a row that it cannot
read.
