import pathlib
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).resolve().parents[1] / "scripts" / "metal_paths.py"
END = "cap/D"


def path_file(run, launch_wire, kinds):
    """One path of a register pair whose launch clock wire takes launch_wire ps."""
    launch = [("clk", 0, "-", "port", "input"), ("buf/A", 5, "clk", "BUFx4", "input"),
              ("buf/Y", 25, "clknet", "BUFx4", "output"), ("reg/CLK", 25 + launch_wire, "clknet", "DFF", "input")]
    clock = launch[-1][1]
    data = [("reg/QN", clock + 50, "d1", "DFF", "output"), ("g/A", clock + 51, "d1", "INV", "input"),
            ("g/Y", clock + 70, "d2", "INV", "output"), (END, clock + 72, "d2", "DFF", "input")]
    capture = [("clk", 0, "-", "port", "input"), ("buf2/A", 4, "clk", "BUFx4", "input"),
               ("buf2/Y", 24, "clknet2", "BUFx4", "output"), ("cap/CLK", 28, "clknet2", "DFF", "input")]
    arrival = data[-1][1]
    slack = 952 + 28 - 30 - 40 - arrival
    lines = []
    for kind in kinds:
        lines.append("\t".join(["path", run, kind, END, "reg/CLK", f"{slack:.4f}", f"{clock:.4f}", "28.0000",
                                f"{arrival:.4f}", "-30.0000", "40.0000"]))
        for side, rows in (("launch", launch), ("data", data), ("capture", capture)):
            for index, (pin, time, net, cell, direction) in enumerate(rows):
                loads = ["1.0", "2.0"] if direction == "output" else ["-", "-"]
                lines.append("\t".join([side, run, kind, END, str(index), pin, f"{time:.4f}", "rise", net, cell,
                                        direction] + loads))
    return "\n".join(lines) + "\n"


def spef(coupled):
    nets = {"clk": 1, "clknet": 2, "d1": 3, "d2": 4, "clknet2": 5, "fix_net": 6}
    text = ['*SPEF "ieee 1481-1999"', "*C_UNIT 1 FF", "", "*NAME_MAP"]
    text += [f"*{number} {name}" for name, number in nets.items()]
    for name, number in nets.items():
        beside = coupled and name in ("clknet", "fix_net")
        text += [f"*D_NET *{number} {4.0 if beside else 3.0}", "*CONN", "*CAP", f"1 *{number}:1 2.0"]
        if beside:
            other = nets["fix_net" if name == "clknet" else "clknet"]
            nodes = [f"*{number}:1", f"*{other}:1"]
            text.append(" ".join(["2"] + (nodes if name == "fix_net" else nodes[::-1]) + ["1.0"]))
        text += ["*RES", "*END", ""]
    return "\n".join(text) + "\n"


def def_file(with_fix):
    nets = ["- clknet ( buf Y ) ( reg CLK )\n  + ROUTED M2 ( 0 1000 ) ( 5000 * ) ;"]
    if with_fix:
        nets.append("- fix_net ( g2 Y ) ( g3 A )\n  + ROUTED M2 ( 1000 1100 ) ( 4000 * ) ;")
    return ("VERSION 5.8 ;\nDESIGN top ;\nUNITS DISTANCE MICRONS 1000 ;\n"
            "TRACKS Y 0 DO 100 STEP 100 LAYER M2 ;\nTRACKS X 0 DO 100 STEP 100 LAYER M2 ;\n"
            "COMPONENTS 1 ;\n    - reg DFF + PLACED ( 0 0 ) N ;\nEND COMPONENTS\n"
            f"NETS {len(nets)} ;\n" + "\n".join(nets) + "\nEND NETS\nEND DESIGN\n")


def run(tmp_path, eco_paths, metal_paths):
    files = {"eco.tsv": eco_paths, "metal.tsv": metal_paths, "eco.spef": spef(False), "metal.spef": spef(True),
             "eco.def": def_file(False), "metal.def": def_file(True)}
    for name, text in files.items():
        (tmp_path / name).write_text(text)
    return subprocess.run([sys.executable, str(SCRIPT), "--paths", str(tmp_path / "eco.tsv"),
                           str(tmp_path / "metal.tsv"), "--spef", str(tmp_path / "eco.spef"),
                           str(tmp_path / "metal.spef"), "--def", str(tmp_path / "eco.def"),
                           str(tmp_path / "metal.def"), "--out", str(tmp_path)],
                          capture_output=True, text=True)


def test_later_launch_clock_beside_a_rerouted_net(tmp_path):
    result = run(tmp_path, path_file("eco", 5, ["worst", "same"]), path_file("metal", 6, ["worst"]))
    assert result.returncode == 0, result.stdout + result.stderr
    row = next(line for line in result.stdout.splitlines() if line.startswith(END))
    assert row.split()[2:5] == ["808.00", "807.00", "-1.00"]
    assert row.split()[6] == "1.00"
    assert "fix_net@M2:3.0um/1.0t" in result.stdout
    clock = next(line for line in result.stdout.splitlines() if line.startswith("clknet "))
    assert clock.split()[2:6] == ["3.000", "4.000", "1.000", "1.000"]
    assert (tmp_path / "report.txt").read_text().count("fix_net@M2") >= 2


def test_endpoint_missing_from_eco_fails(tmp_path):
    eco = path_file("eco", 5, ["worst", "same"]).replace(END, "other/D")
    result = run(tmp_path, eco, path_file("metal", 6, ["worst"]))
    assert result.returncode == 1
    assert "lacks the endpoint cap/D" in result.stdout


def test_unreadable_line_fails(tmp_path):
    metal = path_file("metal", 6, ["worst"]).replace("\trise\t", "\trise\t\t", 1)
    result = run(tmp_path, path_file("eco", 5, ["worst", "same"]), metal)
    assert result.returncode == 1
    assert "unreadable line" in result.stdout


def test_parts_that_do_not_add_up_fail(tmp_path):
    metal = path_file("metal", 6, ["worst"]).replace("\t807.0000\t", "\t805.0000\t", 1)
    result = run(tmp_path, path_file("eco", 5, ["worst", "same"]), metal)
    assert result.returncode == 1
    assert "add up" in result.stdout
