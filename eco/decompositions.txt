# ============================================================================
# decompositions.txt    Allowed networks for each banned cell function
# ============================================================================
#
# A row names a function that the kit update leaves without an allowed cell
# and the cells that take its place, in order. Each stage reads the banned
# cell's pins or an earlier stage's net and drives the net after '>'; the
# last one drives Y. Cells take the Vt of the cell they replace.

# Three input groups, and-or-invert
AOI211     OR2x2 A=B B=C > n1 ; AOI21x1 A1=A1 A2=A2 B=n1 > Y
AOI221     AO21x1 A1=A1 A2=A2 B=C > n1 ; AOI21x1 A1=B1 A2=B2 B=n1 > Y
AOI222     AO22x1 A1=A1 A2=A2 B1=B1 B2=B2 > n1 ; AOI21x1 A1=C1 A2=C2 B=n1 > Y
AOI311     AO31x2 A1=A1 A2=A2 A3=A3 B=B > n1 ; NOR2x1 A=n1 B=C > Y
AOI321     AO31x2 A1=A1 A2=A2 A3=A3 B=C > n1 ; AOI21x1 A1=B1 A2=B2 B=n1 > Y
AOI322     AO32x1 A1=A1 A2=A2 A3=A3 B1=B1 B2=B2 > n1 ; AOI21x1 A1=C1 A2=C2 B=n1 > Y
AOI331     AO33x2 A1=A1 A2=A2 A3=A3 B1=B1 B2=B2 B3=B3 > n1 ; NOR2x1 A=n1 B=C1 > Y
AOI332     AO33x2 A1=A1 A2=A2 A3=A3 B1=B1 B2=B2 B3=B3 > n1 ; AOI21x1 A1=C1 A2=C2 B=n1 > Y
AOI333     AO33x2 A1=A1 A2=A2 A3=A3 B1=B1 B2=B2 B3=B3 > n1 ; AND3x1 A=C1 B=C2 C=C3 > n2 ; NOR2x1 A=n1 B=n2 > Y

# Three input groups, or-and-invert
OAI211     AND2x2 A=B B=C > n1 ; OAI21x1 A1=A1 A2=A2 B=n1 > Y
OAI221     OA21x2 A1=A1 A2=A2 B=C > n1 ; OAI21x1 A1=B1 A2=B2 B=n1 > Y
OAI222     OA22x2 A1=A1 A2=A2 B1=B1 B2=B2 > n1 ; OAI21x1 A1=C1 A2=C2 B=n1 > Y
OAI311     OA31x2 A1=A1 A2=A2 A3=A3 B1=B1 > n1 ; NAND2x1 A=n1 B=C1 > Y
OAI321     OA31x2 A1=A1 A2=A2 A3=A3 B1=C > n1 ; OAI21x1 A1=B1 A2=B2 B=n1 > Y
OAI322     OR3x1 A=A1 B=A2 C=A3 > n1 ; OA21x2 A1=B1 A2=B2 B=n1 > n2 ; OAI21x1 A1=C1 A2=C2 B=n2 > Y
OAI331     OA33x2 A1=A1 A2=A2 A3=A3 B1=B1 B2=B2 B3=B3 > n1 ; NAND2x1 A=n1 B=C1 > Y
OAI332     OA33x2 A1=A1 A2=A2 A3=A3 B1=B1 B2=B2 B3=B3 > n1 ; OAI21x1 A1=C1 A2=C2 B=n1 > Y
OAI333     OA33x2 A1=A1 A2=A2 A3=A3 B1=B1 B2=B2 B3=B3 > n1 ; OR3x1 A=C1 B=C2 C=C3 > n2 ; NAND2x1 A=n1 B=n2 > Y

# Functions built only at the xp33 drive
A2O1A1I    AO21x1 A1=A1 A2=A2 B=B > n1 ; NAND2x1 A=n1 B=C > Y
AOI32      AND3x1 A=A1 B=A2 C=A3 > n1 ; AOI21x1 A1=B1 A2=B2 B=n1 > Y
AOI33      AO33x2 A1=A1 A2=A2 A3=A3 B1=B1 B2=B2 B3=B3 > n1 ; INVx1 A=n1 > Y
OAI32      OR3x1 A=A1 B=A2 C=A3 > n1 ; OAI21x1 A1=B1 A2=B2 B=n1 > Y
OAI33      OA33x2 A1=A1 A2=A2 A3=A3 B1=B1 B2=B2 B3=B3 > n1 ; INVx1 A=n1 > Y
