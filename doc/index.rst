Figbird-WDE
===========

The block is described in four documents:

* Figbird-WDE specification, with the floorplan, clocking and verification
  plan,
* Figbird-WDE interface, with what is seen at the ports and registers,
* Figbird-WDE integration notes,
* Design review.
