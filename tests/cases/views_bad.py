#!/usr/bin/env python3
"""Write a copy of the hand-off views and the layouts beside them with one fault."""

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))


def edit(path, pattern, replacement, flags=0):
    # replace the first match of a pattern in a linked view with an edited file of its own
    with open(path) as stream:
        text = stream.read()
    changed, count = re.subn(pattern, replacement, text, count=1, flags=flags)
    if count != 1:
        sys.exit(f"views_bad: {pattern!r} matches nothing in {path}")
    os.remove(path)
    with open(path, "w") as stream:
        stream.write(changed)


def timing_group(kind):
    # the first timing group of a kind, up to its related pin and its type
    return r'(timing\(\) \{\s*related_pin : ")([^"]+)(";\s*(?:timing_sense : \w+;\s*)?timing_type : )(' + kind + r')(;)'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case")
    parser.add_argument("views", help="hand-off folder")
    parser.add_argument("layout", help="build folder of the DEFs")
    parser.add_argument("out")
    options = parser.parse_args()

    views = os.path.join(options.out, "views")
    layout = os.path.join(options.out, "layout")
    for level in ("rob_slice", "rob_top"):
        os.makedirs(os.path.join(views, level))
        for name in sorted(os.listdir(os.path.join(options.views, level))):
            os.symlink(os.path.abspath(os.path.join(options.views, level, name)), os.path.join(views, level, name))
        os.makedirs(os.path.join(layout, level))
        os.symlink(os.path.abspath(os.path.join(options.layout, level, "5_eco.def")),
                   os.path.join(layout, level, "5_eco.def"))

    case = options.case
    if case == "liberty_direction":
        edit(f"{views}/rob_slice/rob_slice_tt.lib", r'(pin\("in_valid"\) \{\s*direction : )input;', r"\1output;")
        expected = [r"^FAIL liberty rob_slice_tt\.lib: in_valid is output, the netlist's port is input"]
    elif case == "liberty_related":
        edit(f"{views}/rob_top/rob_top_ff.lib", timing_group("setup_rising"), r"\1no_such_pin\3\4\5")
        expected = [r"^FAIL liberty rob_top_ff\.lib: .*no_such_pin"]
    elif case == "liberty_corner":
        edit(f"{views}/rob_slice/rob_slice_ff.lib", timing_group("setup_rising"), r"\1\2\3hold_rising\5")
        expected = [r"^FAIL liberty rob_slice corners: ff lacks .* setup"]
    elif case == "lef_pin":
        # core_clk 48 nm to the east
        edit(f"{views}/rob_slice/rob_slice.lef", r"(PIN core_clk\n(?:.*\n){4}\s*RECT\s+)152\.208 81\.456 152\.232",
             r"\g<1>152.256 81.456 152.28")
        expected = [r"^FAIL lef rob_slice\.lef: core_clk has LEF shapes"]
    elif case == "def_orientation":
        edit(f"{layout}/rob_top/5_eco.def", r"(- u_slice1 rob_slice \+ PLACED \( -?\d+ -?\d+ \) )S ;", r"\1FS ;")
        expected = [r"^FAIL gds rob_top\.gds slice placements: .*u_slice1 FS",
                    r"^FAIL netlist rob_top\.v sign-off: sign-off read .*, which differs from"]
    elif case == "gds_three_slices":
        target = f"{views}/rob_top/rob_top.gds"
        os.remove(target)
        subprocess.run(["klayout", "-zz", "-r", os.path.join(HERE, "views_three_slices.py"),
                        "-rd", f"source={os.path.join(options.views, 'rob_top', 'rob_top.gds')}",
                        "-rd", f"output={target}"], check=True)
        expected = [r"^FAIL gds rob_top\.gds slice placements: u_slice2 N .* has no placement"]
    elif case == "sdc_unmatched":
        path = f"{views}/rob_slice/rob_slice_func.sdc"
        with open(path) as stream:
            text = stream.read()
        os.remove(path)
        with open(path, "w") as stream:
            stream.write(text + "set_false_path -to [get_pins {u_no_such_cell/D}]\n")
        expected = [r"^FAIL sdc rob_slice_func\.sdc: Warning .*u_no_such_cell/D"]
    elif case == "netlist_pin":
        path = f"{views}/rob_slice/rob_slice.v"
        os.remove(path)
        subprocess.run([sys.executable, os.path.join(HERE, "netlist_edit.py"),
                        os.path.join(options.views, "rob_slice", "rob_slice.v"), path,
                        "--instance", "bist_state[1]$_SDFFE_PP0P_", "--pin", "SI", "--net", "@D"], check=True)
        expected = [r"^FAIL netlist rob_slice\.v sign-off: 1 statements .* and 1 of sign-off's final\.v differ"]
    elif case == "missing_spef":
        os.remove(f"{views}/rob_top/rob_top_ss.spef")
        expected = [r"^FAIL spef rob_top_ss\.spef: missing"]
    elif case == "sdc_empty":
        path = f"{views}/rob_slice/rob_slice_bist.sdc"
        os.remove(path)
        open(path, "w").close()
        expected = [r"^FAIL sdc rob_slice_bist\.sdc: no clock core_clk \(1\.111 ns",
                    r"^FAIL sdc rob_slice_bist\.sdc ports: [0-9]+ ports differ .* has no (input|output) delay"]
    elif case == "sdc_period":
        edit(f"{views}/rob_top/rob_top_func.sdc", r"(create_clock -name core_clk -period )1111\.0000", r"\g<1>2000.0000")
        expected = [r"^FAIL sdc rob_top_func\.sdc: core_clk period 2\.000 ns, .* gives 1\.111 ns"]
    elif case == "liberty_wrong_corner":
        # the typical data under the slow corner's name
        path = f"{views}/rob_slice/rob_slice_ss.lib"
        with open(os.path.join(options.views, "rob_slice", "rob_slice_tt.lib")) as stream:
            text = stream.read()
        os.remove(path)
        with open(path, "w") as stream:
            stream.write(text.replace("rob_slice_tt", "rob_slice_ss"))
        expected = [r"^FAIL liberty rob_slice_ss\.lib conditions: nominal process 1, 0\.7 V, 25 C, "
                    r"the kit's SS cells are at process 1, 0\.63 V, 100 C"]
    else:
        sys.exit(f"views_bad: no case {case}")

    with open(os.path.join(options.out, "expected"), "w") as stream:
        stream.write("\n".join(expected) + "\n")


if __name__ == "__main__":
    main()
