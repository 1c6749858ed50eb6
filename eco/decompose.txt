# =====================================================================
# decompose.txt  Legal replacements for the kit update's banned cells
# =====================================================================
# Written by hand; scripts/check_decompose.py proves every row against
# the Liberty functions (make eco-table-check).
#
# Each row stands for the banned cell in every Vt flavour listed, and
# each replacement cell takes the flavour of the instance it replaces.
# A replacement of one cell name is a swap in place with the same pins.
# A decomposition lists its cells from the inputs to the output, joined
# by '+': the banned cell's pins keep their names, n1 is the net between
# the two new cells and Y is the output.
#
# XOR and XNOR go to x2, because x2 has the input capacitance of xp5
# (0.9 fF against 1.4 fF at x1) on a narrower cell than x1. The
# functions that exist only at xp33 keep one inverting stage on most of
# their inputs where a legal inverting cell can take the three-input
# term from an AND2, OR2 or OR3 in front; the others take the
# non-inverting cell of the same function and an inverter.

# banned    vt           replacement                                                                          note
XOR2xp5     R,L,SL,SRAM  XOR2x2                                                                               x2 keeps the xp5 input load
XNOR2xp5    R,L,SL,SRAM  XNOR2x2                                                                              x2 keeps the xp5 input load
AOI21xp33   R,L,SL,SRAM  AOI21xp5                                                                             same footprint
AOI22xp33   R,L,SL,SRAM  AOI22xp5                                                                             same footprint
AOI31xp33   R,L,SL,SRAM  AOI31xp67                                                                            next drive
OAI21xp33   R,L,SL,SRAM  OAI21xp5                                                                             same footprint
OAI22xp33   R,L,SL,SRAM  OAI22xp5                                                                             same footprint
OAI31xp33   R,L,SL,SRAM  OAI31xp67                                                                            next drive
O2A1O1Ixp33 R,L,SL,SRAM  O2A1O1Ixp5                                                                           same function, next drive

# Functions that exist only at xp33
AOI222xp33  R,L,SL,SRAM  AND2x2(A=C1,B=C2,Y=n1)+AOI221xp5(A1=A1,A2=A2,B1=B1,B2=B2,C=n1,Y=Y)                   AND2 in front
AOI311xp33  R,L,SL,SRAM  AND2x2(A=A1,B=A2,Y=n1)+AOI211xp5(A1=n1,A2=A3,B=B,C=C,Y=Y)                            AND2 in front
AOI321xp33  R,L,SL,SRAM  AND2x2(A=A1,B=A2,Y=n1)+AOI221xp5(A1=n1,A2=A3,B1=B1,B2=B2,C=C,Y=Y)                    AND2 in front
AOI32xp33   R,L,SL,SRAM  AND2x2(A=A1,B=A2,Y=n1)+AOI22xp5(A1=n1,A2=A3,B1=B1,B2=B2,Y=Y)                         AND2 in front
AOI33xp33   R,L,SL,SRAM  AO33x2(A1=A1,A2=A2,A3=A3,B1=B1,B2=B2,B3=B3,Y=n1)+INVx1(A=n1,Y=Y)                     AO twin and inverter
AOI331xp33  R,L,SL,SRAM  AO331x1(A1=A1,A2=A2,A3=A3,B1=B1,B2=B2,B3=B3,C=C1,Y=n1)+INVx1(A=n1,Y=Y)               AO twin and inverter
AOI332xp33  R,L,SL,SRAM  AO332x1(A1=A1,A2=A2,A3=A3,B1=B1,B2=B2,B3=B3,C1=C1,C2=C2,Y=n1)+INVx1(A=n1,Y=Y)        AO twin and inverter
AOI333xp33  R,L,SL,SRAM  AO333x1(A1=A1,A2=A2,A3=A3,B1=B1,B2=B2,B3=B3,C1=C1,C2=C2,C3=C3,Y=n1)+INVx1(A=n1,Y=Y)  AO twin and inverter
OAI222xp33  R,L,SL,SRAM  OR2x2(A=C1,B=C2,Y=n1)+OAI221xp5(A1=A1,A2=A2,B1=B1,B2=B2,C=n1,Y=Y)                    OR2 in front
OAI311xp33  R,L,SL,SRAM  OR2x2(A=A1,B=A2,Y=n1)+OAI211xp5(A1=n1,A2=A3,B=B1,C=C1,Y=Y)                           OR2 in front
OAI321xp33  R,L,SL,SRAM  OR2x2(A=A1,B=A2,Y=n1)+OAI221xp5(A1=n1,A2=A3,B1=B1,B2=B2,C=C,Y=Y)                     OR2 in front
OAI322xp33  R,L,SL,SRAM  OR3x1(A=A1,B=A2,C=A3,Y=n1)+OAI221xp5(A1=B1,A2=B2,B1=C1,B2=C2,C=n1,Y=Y)               OR3 in front
OAI32xp33   R,L,SL,SRAM  OR2x2(A=A1,B=A2,Y=n1)+OAI22xp5(A1=n1,A2=A3,B1=B1,B2=B2,Y=Y)                          OR2 in front
OAI33xp33   R,L,SL,SRAM  OA33x2(A1=A1,A2=A2,A3=A3,B1=B1,B2=B2,B3=B3,Y=n1)+INVx1(A=n1,Y=Y)                     OA twin and inverter
OAI331xp33  R,L,SL,SRAM  OA331x1(A1=A1,A2=A2,A3=A3,B1=B1,B2=B2,B3=B3,C1=C1,Y=n1)+INVx1(A=n1,Y=Y)              OA twin and inverter
OAI332xp33  R,L,SL,SRAM  OA332x1(A1=A1,A2=A2,A3=A3,B1=B1,B2=B2,B3=B3,C1=C1,C2=C2,Y=n1)+INVx1(A=n1,Y=Y)        OA twin and inverter
OAI333xp33  R,L,SL,SRAM  OA333x1(A1=A1,A2=A2,A3=A3,B1=B1,B2=B2,B3=B3,C1=C1,C2=C2,C3=C3,Y=n1)+INVx1(A=n1,Y=Y)  OA twin and inverter
A2O1A1Ixp33 R,L,SL,SRAM  AO21x1(A1=A1,A2=A2,B=B,Y=n1)+NAND2xp5(A=n1,B=C,Y=Y)                                   AO twin and NAND2

