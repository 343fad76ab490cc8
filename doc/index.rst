Figbird-WDE
===========

The block is described in five documents:

* Figbird-WDE specification, with the floorplan, clocking and verification
  plan,
* Figbird-WDE interface, with what is seen at the ports and registers,
* Figbird-WDE integration notes,
* Figbird-WDE release 1.0,
* Design review.
