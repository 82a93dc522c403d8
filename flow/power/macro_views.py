import re
import sys


# The specification counts a fixed power for each macro at full rate, which
# power and IR add to every instance. The view's own internal power and leakage
# are removed, so each macro is counted once.
def strip_power(text):
    out = []
    position = 0
    for match in re.finditer(r"\binternal_power\s*\(\s*\)\s*\{", text):
        if match.start() < position:
            continue
        depth = 1
        index = match.end()
        while depth:
            if index >= len(text):
                raise SystemExit("unbalanced internal_power group")
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        line_start = text.rfind("\n", 0, match.start()) + 1
        out.append(text[position:line_start])
        position = index
        if text[position:position + 1] == "\n":
            position += 1
    out.append(text[position:])
    stripped = "".join(out)
    stripped, count = re.subn(r"(?<!\w)cell_leakage_power\s*:\s*[0-9.eE+-]+\s*;", "cell_leakage_power : 0;", stripped)
    if count != 1:
        raise SystemExit(f"expected one cell_leakage_power, found {count}")
    return stripped


def main():
    source, target = sys.argv[1:3]
    text = open(source).read()
    groups = len(re.findall(r"\binternal_power\s*\(", text))
    if not groups:
        raise SystemExit(f"{source}: no internal_power group")
    stripped = strip_power(text)
    if "internal_power" in stripped or stripped.count("{") != stripped.count("}"):
        raise SystemExit(f"{source}: power groups left or braces unbalanced")
    with open(target, "w") as handle:
        handle.write(stripped)
    print(f"{target}: {groups} internal_power groups and the leakage removed")


if __name__ == "__main__":
    main()
