import re
import sys

# OUTLINE AND PINS
# One line for the macro's size and one for each pin shape, in file order, so
# that two abstracts compare line by line and a moved or reordered pin shows.
def main(path):
    lines = []
    macro = None
    pin = None
    direction = use = layer = ""
    with open(path) as lef:
        for raw in lef:
            words = raw.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                macro = words[1]
            elif macro and key == "SIZE":
                lines.append(f"macro {macro} size {words[1]} {words[3]}")
            elif macro and key == "PIN":
                pin = words[1]
                direction = use = layer = ""
            elif pin and key == "DIRECTION":
                direction = words[1]
            elif pin and key == "USE":
                use = words[1]
            elif pin and key == "LAYER":
                layer = words[1]
            elif pin and key == "RECT":
                lines.append(f"pin {pin} {direction} {use} {layer} {' '.join(words[1:5])}")
            elif pin and key == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    if macro is None or not any(line.startswith("pin ") for line in lines):
        sys.exit(f"lef pins: no macro or no pin shape in {path}")
    print("\n".join(lines))


if __name__ == "__main__":
    main(sys.argv[1])
