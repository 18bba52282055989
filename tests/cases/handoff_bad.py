# ----------------------------------------------------------------------
# handoff_bad.py
# Faults planted in a copy of the hand-off views
# ----------------------------------------------------------------------

import os
import re
import sys

# Prints one line a fault: its description, a tab, and a pattern that a
# FAIL line of check_views.py must match.


def rewrite(path, change):
    with open(path) as reader:
        text = reader.read()
    changed = change(text)
    if changed == text:
        sys.exit(f"handoff_bad: nothing changed in {path}")
    partial = path + ".new"
    with open(partial, "w") as writer:
        writer.write(changed)
    os.replace(partial, path)


def liberty_pin(name):
    return re.compile(r'\n    pin\("' + re.escape(name) + r'"\) \{\n.*?\n    \}(?=\n)', re.S)


def main():
    folder = sys.argv[1]
    faults = []

    # A notch pin of the top 1.6 um off the notch's west edge
    pin = "s_axis_cmp_tdata[0]"
    rewrite(os.path.join(folder, "terek_cpk", "terek_cpk.lef"), lambda text: re.sub(
        r"(PIN " + re.escape(pin) + r"\n(?:.*\n)*?\s*RECT\s+)282\.452 385\.008 282\.852",
        r"\g<1>284.052 385.008 284.452", text, count=1))
    faults.append(("LEF pin off the outline", rf"terek_cpk lef pins: .*{re.escape(pin)}"))

    # A bank port gone from the slow Liberty
    port = "bist_run"
    rewrite(os.path.join(folder, "cpk_bank", "cpk_bank_ss.lib"),
            lambda text: liberty_pin(port).sub("", text, count=1))
    faults.append(("port removed from a Liberty", rf"cpk_bank ss lib ports: .*{port}"))

    # Half as much again on one input pin of the typical Liberty
    port = "breq_valid"

    def raise_capacitance(text):
        found = liberty_pin(port).search(text)
        group = re.sub(r"(\n      capacitance : )([\d.]+)",
                       lambda value: f"{value.group(1)}{1.5 * float(value.group(2)):.4f}",
                       found.group(0), count=1)
        return text[:found.start()] + group + text[found.end():]
    rewrite(os.path.join(folder, "cpk_bank", "cpk_bank_tt.lib"), raise_capacitance)
    faults.append(("wrong pin capacitance", rf"cpk_bank tt caps: .*{port}"))

    # The top's func constraints without their commit mark
    rewrite(os.path.join(folder, "terek_cpk", "terek_cpk_func.sdc"),
            lambda text: text.split("\n", 1)[1])
    faults.append(("missing commit mark", r"terek_cpk terek_cpk_func\.sdc mark: no commit mark"))

    # An input of the top turned into an output in the fast Liberty
    port = "m_axi_awready"

    def flip(text):
        found = liberty_pin(port).search(text)
        group = found.group(0).replace("direction : input;", "direction : output;", 1)
        return text[:found.start()] + group + text[found.end():]
    rewrite(os.path.join(folder, "terek_cpk", "terek_cpk_ff.lib"), flip)
    faults.append(("port direction flipped", rf"terek_cpk ff lib ports: .*directions differ.*{port}"))

    for description, pattern in faults:
        print(f"{description}\t{pattern}")


if __name__ == "__main__":
    main()
