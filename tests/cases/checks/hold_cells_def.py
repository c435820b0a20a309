# Hold cells of release 2.0 in a layout without anything else

import sys

with open(sys.argv[1], "w") as out:
    out.write("VERSION 5.8 ;\nDESIGN dsirx_chip ;\nUNITS DISTANCE MICRONS 1000 ;\n")
    out.write("COMPONENTS 2804 ;\n")
    for index in range(2804):
        out.write(f"    - hold{index + 1} sg13g2_buf_1 + PLACED ( 0 0 ) N ;\n")
    out.write("END COMPONENTS\nEND DESIGN\n")
