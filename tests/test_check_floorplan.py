import os
import pathlib
import re
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "check_floorplan.py"
PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
CELL_LEFS = [PLATFORM / name for name in (
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_32x46.lef", "fakeregfile_64x64.lef")]

PART_CHAINS = 2
TOP_OWN_CHAINS = 3
UNITS = 1000

PACKAGE = """package ddu_pkg;
  localparam int STACKS = 4;
  localparam int PART_SCAN_CHAINS = %d;
  localparam int TOP_OWN_SCAN_CHAINS = %d;
  localparam int TOP_SCAN_CHAINS = STACKS * PART_SCAN_CHAINS + TOP_OWN_SCAN_CHAINS;
endpackage
""" % (PART_CHAINS, TOP_OWN_CHAINS)

PART_SETTINGS = "export MAX_ROUTING_LAYER = M5\nexport MACRO_PLACE_HALO = 1 1\n"
TOP_SETTINGS = "set_routing_layers -signal M2-M7 -clock M4-M7\n"

# a small stand-in for the partition's abstract, with the pins the top's nets name
PART_WIDTH = 40.0
PART_HEIGHT = 30.0
PART_LEF_PINS = [("clk", "INPUT"), ("scan_en", "INPUT")] + \
    [("scan_in[%d]" % j, "INPUT") for j in range(PART_CHAINS)] + \
    [("scan_out[%d]" % j, "OUTPUT") for j in range(PART_CHAINS)]


def dbu(value):
    return int(round(value * UNITS))


def partition_lef():
    lines = ["VERSION 5.8 ;", "BUSBITCHARS \"[]\" ;", "MACRO ddu_partition", "  CLASS BLOCK ;",
             "  ORIGIN 0 0 ;", "  SIZE %.3f BY %.3f ;" % (PART_WIDTH, PART_HEIGHT)]
    for index, (name, direction) in enumerate(PART_LEF_PINS):
        x = 1.0 + index
        lines += ["  PIN %s" % name, "    DIRECTION %s ;" % direction, "    USE SIGNAL ;", "    PORT",
                  "      LAYER M5 ;", "        RECT %.3f %.3f %.3f %.3f ;" % (x, PART_HEIGHT - 0.1, x + 0.024,
                                                                              PART_HEIGHT),
                  "    END", "  END %s" % name]
    lines += ["END ddu_partition", "END LIBRARY", ""]
    return "\n".join(lines)


class Def:
    def __init__(self, name, width, height):
        self.name = name
        self.width = width
        self.height = height
        self.rows = []
        self.components = []
        self.pins = []
        self.blockages = []
        self.nets = []
        self.special = []
        self.scanchains = []

    def component(self, name, master, x, y, orient="N", status="PLACED"):
        self.components.append("    - %s %s + %s ( %d %d ) %s ;" % (name, master, status, dbu(x), dbu(y), orient))

    def pin(self, name, direction, edge, position, layer="M5"):
        half_width, half_depth = 0.012, 0.042
        if edge in ("north", "south"):
            x, y = position, (0.0 + half_depth if edge == "south" else self.height - half_depth)
            shape = (-half_width, -half_depth, half_width, half_depth)
        else:
            x, y = (0.0 + half_depth if edge == "west" else self.width - half_depth), position
            shape = (-half_depth, -half_width, half_depth, half_width)
        self.pins.append("    - %s + NET %s + DIRECTION %s + USE SIGNAL\n      + PORT\n"
                         "        + LAYER %s ( %d %d ) ( %d %d )\n        + FIXED ( %d %d ) N ;"
                         % (name, name, direction, layer, *[dbu(value) for value in shape], dbu(x), dbu(y)))

    def supply_pin(self, name, use, x):
        self.pins.append("    - %s + NET %s + SPECIAL + DIRECTION INOUT + USE %s\n      + PORT\n"
                         "        + LAYER M5 ( -100 0 ) ( 100 %d )\n        + FIXED ( %d 0 ) N ;"
                         % (name, name, use, dbu(self.height), dbu(x)))

    def net(self, name, connections, route=""):
        text = "    - %s %s + USE SIGNAL" % (name, " ".join("( %s %s )" % pair for pair in connections))
        if route:
            text += "\n      + ROUTED " + route
        self.nets.append(text + " ;")

    def text(self):
        lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN %s ;" % self.name,
                 "UNITS DISTANCE MICRONS %d ;" % UNITS,
                 "DIEAREA ( 0 0 ) ( %d %d ) ;" % (dbu(self.width), dbu(self.height))]
        lines += self.rows
        for title, items in (("COMPONENTS", self.components), ("PINS", self.pins),
                             ("BLOCKAGES", self.blockages), ("SPECIALNETS", self.special),
                             ("NETS", self.nets), ("SCANCHAINS", self.scanchains)):
            if items:
                lines += ["%s %d ;" % (title, len(items))] + items + ["END %s" % title]
        lines += ["END DESIGN", ""]
        return "\n".join(lines)


def chain_nets(design, port_in, port_out, flops, readers=None):
    readers = readers or {}
    previous = ("PIN", port_in)
    for index, flop in enumerate(flops):
        design.net("%s_link%d" % (flop, index), [previous, (flop, "SI")] + readers.get(previous[0], []))
        previous = (flop, "QN")
    design.net("%s_end" % port_out, [previous, ("PIN", port_out)] + readers.get(previous[0], []))


# spares as (name, cell, state): "free" on the ties, "loose" read by a gate but on the ties otherwise,
# "stitched" read by a gate and stitched at the head of chain 0
def spare_cells(design, spares):
    cells, tied, readers = [], [], {}
    for index, (name, master, state) in enumerate(spares):
        cells.append((name, master, 1.35 if master == "SDFHx1" else 1.08))
        if state != "stitched":
            tied += [(name, pin) for pin in (("D", "SI", "SE") if master == "SDFHx1" else ("D",))]
        if state != "free":
            cells.append(("u_metal_gate%d" % index, "BUFx2", 0.54))
            readers[name] = [("u_metal_gate%d" % index, "A")]
            if state == "loose":
                design.net("metal_flag%d" % index, [(name, "QN"), ("u_metal_gate%d" % index, "A")])
    if spares:
        cells.append(("spare_00_tie_a", "TIELOx1", 0.54))
        design.net("spare_00_low_a", [("spare_00_tie_a", "L")] + tied)
    stitched = [name for name, _, state in spares if state == "stitched"]
    return cells, stitched, readers


def partition_def(wrong_edge=False, chain_lengths=(12, 12), slvt=0.0, chain_section=False, plain_flops=(),
                  spares=()):
    width, height = 80.0, 40.0
    design = Def("ddu_partition", width, height)
    rows = int((height - 2 * 1.08) / 0.27)
    sites = int((width - 2 * 1.08) / 0.054)
    for row in range(rows):
        design.rows.append("ROW ROW_%d asap7sc7p5t %d %d %s DO %d BY 1 STEP 54 0 ;"
                           % (row, 1080, 1080 + 270 * row, "FS" if row % 2 else "N", sites))
    core = (1.08, 1.08, 1.08 + sites * 0.054, 1.08 + rows * 0.27)

    # banks in one row across the middle, pairs facing over a channel
    bank_width, bank_height = 6.08, 16.8
    channel = (core[2] - core[0] - 8 * bank_width) / 4
    bank_y = round(((core[1] + core[3]) / 2 - bank_height / 2) / 0.27) * 0.27
    for bank in range(8):
        pair = bank // 2
        x = core[0] + pair * (2 * bank_width + channel) + (bank % 2) * (bank_width + channel)
        design.component("g_bank\\[%d\\].u_bank.u_macro" % bank, "fakeregfile_32x46", x, bank_y,
                         "FN" if bank % 2 == 0 else "N", "FIXED")
    area = 8 * bank_width * bank_height

    # scan chains, then buffers up to 48% of the core
    cells, stitched, readers = spare_cells(design, spares)
    for chain, length in enumerate(chain_lengths):
        flops = ["chain%d_flop%d" % (chain, index) for index in range(length)]
        cells += [(flop, "SDFHx1", 1.35) for flop in flops]
        chain_nets(design, "scan_in[%d]" % chain, "scan_out[%d]" % chain, (stitched if chain == 0 else []) + flops,
                   readers)
        if chain_section:
            design.scanchains.append("    - chain%d + START PIN scan_in[%d] + FLOATING %s + STOP PIN scan_out[%d] ;"
                                     % (chain, chain, " ".join("%s ( IN SI ) ( OUT QN )" % flop for flop in flops),
                                        chain))
    cells += [(name, "DFFHQNx1", 1.08) for name in plain_flops]
    design.net("clk", [("PIN", "clk")] + [(name, "CLK") for name, master, _ in cells if "DF" in master])
    design.net("scan_en", [("PIN", "scan_en")] + [(name, "SE") for name, master, _ in cells if master == "SDFHx1"
                                                  and (name not in {spare[0] for spare in spares} or name in stitched)])
    area += sum(size * 0.27 for _, _, size in cells)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    buffers = int((0.48 * core_area - area) / (1.62 * 0.27))
    cells += [("fill_buffer%d" % index, "BUFx24", 1.62) for index in range(buffers)]
    slvt_cells = int(round(slvt * len(cells)))
    x, y = core[0], core[1]
    for index, (name, master, size) in enumerate(cells):
        if x + size > core[2]:
            x = core[0]
            y += 0.27
            if bank_y - 1.5 < y < bank_y + bank_height + 1.0:
                y = bank_y + bank_height + 1.08
        design.component(name, "%s_ASAP7_75t_%s" % (master, "SL" if index < slvt_cells else "R"), x, y)
        x += size

    # pins
    north = ["clk", "rst_n", "scan_en", "test_mode", "rec_valid[0]", "rec_valid[1]", "credit[0]", "stat_addr[0]"]
    north += ["scan_in[%d]" % chain for chain in range(PART_CHAINS)]
    north += ["scan_out[%d]" % chain for chain in range(PART_CHAINS)]
    for index, name in enumerate(north):
        edge = "south" if wrong_edge and name == "rec_valid[0]" else "north"
        direction = "OUTPUT" if name.startswith(("scan_out", "credit")) else "INPUT"
        design.pin(name, direction, edge, 3.0 + 2.0 * index)
    for index, name in enumerate(["uk_valid", "uk_ready", "uk_data[0]", "im_valid", "im_ready", "im_data[0]"]):
        design.pin(name, "INPUT" if name.endswith("ready") else "OUTPUT", "south", 40.0 + 2.0 * index)
    design.supply_pin("VDD", "POWER", 20.0)
    design.supply_pin("VSS", "GROUND", 25.0)
    design.special.append("    - VDD ( * VDD ) + USE POWER\n      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1080 ) "
                          "( %d * )\n      NEW M5 200 + SHAPE STRIPE ( 20000 0 ) ( * %d ) ;"
                          % (dbu(core[2]), dbu(height)))
    return design.text()


def top_def(channel=10.0, notch_cell=False, notch_wire=False):
    margin, strip = 6.0, 18.0
    pitch = PART_WIDTH + channel
    width = 2 * margin + 3 * pitch + PART_WIDTH
    height = 2 * (margin + PART_HEIGHT + strip)
    notch = (width / 2, height / 2)
    design = Def("ddu_top", width, height)

    # notch
    rect = "RECT ( %d %d ) ( %d %d )" % (dbu(notch[0]), dbu(notch[1]), dbu(width), dbu(height))
    design.blockages.append("    - PLACEMENT %s ;" % rect)
    design.blockages += ["    - LAYER M%d %s ;" % (layer, rect) for layer in range(1, 8)]

    # partitions and lane buffers
    parts = ["u_part%d" % stack for stack in range(4)]
    for stack, name in enumerate(parts):
        design.component(name, "ddu_partition", margin + stack * pitch, margin, "N", "FIXED")
    for lane in range(8):
        design.component("u_buffer%d.u_ram.u_macro" % lane, "fakeregfile_64x64", 8.0 + 11.0 * lane,
                         height - 1.08 - 28.0, "N", "FIXED")

    # own chains: clk chains, then the ring_clk chain
    chains = PART_CHAINS * 4 + TOP_OWN_CHAINS
    clocked = {"clk": [("u_part%d" % stack, "clk") for stack in range(4)], "ring_clk": []}
    enabled = [("u_part%d" % stack, "scan_en") for stack in range(4)]
    logic = []
    for chain in range(PART_CHAINS * 4, chains):
        flops = ["top_chain%d_flop%d" % (chain, index) for index in range(5)]
        logic += flops
        chain_nets(design, "scan_in[%d]" % chain, "scan_out[%d]" % chain, flops)
        clock = "ring_clk" if chain == chains - 1 else "clk"
        clocked[clock] += [(flop, "CLK") for flop in flops]
        enabled += [(flop, "SE") for flop in flops]
    for stack in range(4):
        for j in range(PART_CHAINS):
            chain = stack * PART_CHAINS + j
            design.net("scan_in[%d]" % chain, [("PIN", "scan_in[%d]" % chain), (parts[stack], "scan_in[%d]" % j)])
            design.net("scan_out[%d]" % chain, [(parts[stack], "scan_out[%d]" % j),
                                                ("PIN", "scan_out[%d]" % chain)])
    for clock, loads in clocked.items():
        design.net(clock, [("PIN", clock)] + loads)
    design.net("scan_en", [("PIN", "scan_en")] + enabled)
    for index, flop in enumerate(logic):
        design.component(flop, "SDFHx1_ASAP7_75t_R", 10.0 + 1.5 * (index % 40),
                         height / 2 - 10.0 + 0.27 * (index // 40))
    for index in range(20):
        design.component("logic%d" % index, "NAND2xp5_ASAP7_75t_R", 10.0 + 0.5 * index, height / 2 - 15.0)
    if notch_cell:
        design.component("stray", "BUFx2_ASAP7_75t_R", notch[0] + 20.0, notch[1] + 20.0)
    if notch_wire:
        design.net("stray_wire", [("logic0", "Y"), ("logic1", "A")],
                   "M3 ( %d %d ) ( * %d )" % (dbu(notch[0] - 10.0), dbu(notch[1] - 5.0), dbu(notch[1] + 5.0))
                   + "\n      NEW M2 ( %d %d ) ( %d * )" % (dbu(notch[0] - 10.0), dbu(notch[1] + 5.0),
                                                            dbu(notch[0] + 5.0)))

    # west pins from the strip up: clock and reset, test, loader, ring
    west = ["clk", "rst_n", "scan_en", "test_mode"]
    west += [name for chain in range(chains) for name in ("scan_in[%d]" % chain, "scan_out[%d]" % chain)]
    west += ["s_axis_tvalid", "s_axis_tready", "s_axis_tlast", "s_axis_tuser[0]", "s_axis_tdata[0]"]
    west += ["ring_clk", "ring_rst_n", "ring_in_valid", "ring_in_ready", "ring_in_data[0]", "ring_out_valid",
             "ring_out_ready", "ring_out_data[0]"]
    outputs = ("s_axis_tready", "ring_in_ready", "ring_out_valid", "ring_out_data", "scan_out")
    step = (height - 4.0 - (margin + PART_HEIGHT + 2.0)) / len(west)
    for index, name in enumerate(west):
        design.pin(name, "OUTPUT" if name.startswith(outputs) else "INPUT", "west",
                   margin + PART_HEIGHT + 2.0 + step * index, "M4")

    # south pins, each stack under its own partition
    for stack in range(4):
        names = ["uk%d_valid" % stack, "uk%d_ready" % stack] + ["uk%d_data[%d]" % (stack, bit) for bit in range(256)]
        names += ["im%d_valid" % stack, "im%d_ready" % stack] + ["im%d_data[%d]" % (stack, bit) for bit in range(120)]
        left = margin + stack * pitch + 1.0
        for index, name in enumerate(names):
            design.pin(name, "INPUT" if name.endswith("ready") else "OUTPUT", "south",
                       left + index * (PART_WIDTH - 2.0) / len(names))
    design.special.append("    - VDD ( * VDD ) + USE POWER\n      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1080 ) "
                          "( %d * )\n      NEW M7 500 + SHAPE STRIPE ( %d 0 ) ( * %d ) ;"
                          % (dbu(width - 1.08), dbu(notch[0] / 2), dbu(height)))
    return design.text()


def run_check(tmp_path, level, text, extra_lefs=()):
    design = tmp_path / ("%s.def" % level)
    design.write_text(text)
    package = tmp_path / "ddu_pkg.sv"
    package.write_text(PACKAGE)
    settings = tmp_path / ("config.mk" if level == "partition" else "route.tcl")
    settings.write_text(PART_SETTINGS if level == "partition" else TOP_SETTINGS)
    command = [sys.executable, str(SCRIPT), "--level", level, "--def", str(design), "--package", str(package),
               "--settings", str(settings)]
    for lef in list(CELL_LEFS) + list(extra_lefs):
        command += ["--lef", str(lef)]
    result = subprocess.run(command, capture_output=True, text=True)
    failed = set(re.findall(r"^FAIL ([^:]+):", result.stdout, re.M))
    return result, failed


@pytest.fixture
def part_lef(tmp_path):
    path = tmp_path / "ddu_partition.lef"
    path.write_text(partition_lef())
    return path


def test_platform_views_present():
    missing = [str(lef) for lef in CELL_LEFS if not lef.is_file()]
    assert not missing, "the kit's LEF views are needed: %s" % missing


def test_good_partition_passes(tmp_path):
    result, failed = run_check(tmp_path, "partition", partition_def())
    assert result.returncode == 0, result.stdout + result.stderr
    assert not failed


def test_pin_on_wrong_edge_fails(tmp_path):
    result, failed = run_check(tmp_path, "partition", partition_def(wrong_edge=True))
    assert result.returncode == 1
    assert failed == {"pin sides"}, result.stdout
    assert "rec_valid[0] on south, wanted north" in result.stdout


def test_chain_of_601_flops_fails(tmp_path):
    result, failed = run_check(tmp_path, "partition", partition_def(chain_lengths=(601, 12)))
    assert result.returncode == 1
    assert failed == {"chains"}, result.stdout
    assert "scan_in[0] has 601 flops, more than 600" in result.stdout


def test_chain_of_601_flops_in_scanchains_section_fails(tmp_path):
    result, failed = run_check(tmp_path, "partition", partition_def(chain_lengths=(601, 12), chain_section=True))
    assert result.returncode == 1
    assert failed == {"chains"}, result.stdout
    assert "from the SCANCHAINS section" not in result.stdout
    assert "scan_in[0] has 601 flops, more than 600" in result.stdout


def test_good_scanchains_section_passes(tmp_path):
    result, failed = run_check(tmp_path, "partition", partition_def(chain_section=True))
    assert result.returncode == 0, result.stdout
    assert "from the SCANCHAINS section" in result.stdout


def test_spare_flops_stay_out_of_scan(tmp_path):
    result, failed = run_check(tmp_path, "partition", partition_def(plain_flops=("spare_00_dff_0", "spare_01_dff_0")))
    assert result.returncode == 0, result.stdout
    assert "2 spare flops free and 0 used, 0 other plain flops" in result.stdout


def test_free_spare_scan_flops_on_the_ties_pass(tmp_path):
    spares = (("spare_00_dff_0", "SDFHx1", "free"), ("spare_00_dff_1", "SDFHx1", "free"))
    result, failed = run_check(tmp_path, "partition", partition_def(spares=spares))
    assert result.returncode == 0, result.stdout
    assert "2 spare flops free and 0 used" in result.stdout


def test_used_spare_stitched_into_a_chain_passes(tmp_path):
    spares = (("spare_00_dff_0", "SDFHx1", "stitched"), ("spare_00_dff_1", "SDFHx1", "free"))
    result, failed = run_check(tmp_path, "partition", partition_def(spares=spares))
    assert result.returncode == 0, result.stdout
    assert "1 spare flops free and 1 used" in result.stdout
    assert "25 of 25 scan flops in exactly one chain" in result.stdout


def test_used_spare_left_off_the_chains_fails(tmp_path):
    spares = (("spare_00_dff_0", "SDFHx1", "loose"), ("spare_00_dff_1", "SDFHx1", "free"))
    result, failed = run_check(tmp_path, "partition", partition_def(spares=spares))
    assert result.returncode == 1
    assert failed == {"scan enable", "chain membership"}, result.stdout
    assert "outside every chain: spare_00_dff_0" in result.stdout


def test_used_plain_spare_flop_fails(tmp_path):
    spares = (("spare_00_dff_0", "DFFHQNx1", "loose"),)
    result, failed = run_check(tmp_path, "partition", partition_def(spares=spares))
    assert result.returncode == 1
    assert failed == {"scan flops"}, result.stdout
    assert "1 other plain flops: spare_00_dff_0" in result.stdout


def test_plain_flop_outside_the_spares_fails(tmp_path):
    result, failed = run_check(tmp_path, "partition", partition_def(plain_flops=("spare_00_dff_0", "u_count_dff_0")))
    assert result.returncode == 1
    assert failed == {"scan flops"}, result.stdout
    assert "1 other plain flops: u_count_dff_0" in result.stdout


def test_slvt_share_of_30_percent_fails(tmp_path):
    result, failed = run_check(tmp_path, "partition", partition_def(slvt=0.30))
    assert result.returncode == 1
    assert failed == {"slvt share"}, result.stdout
    assert re.search(r"FAIL slvt share: 30\.\d% of", result.stdout)


def test_good_top_passes(tmp_path, part_lef):
    result, failed = run_check(tmp_path, "top", top_def(), [part_lef])
    assert result.returncode == 0, result.stdout + result.stderr
    assert not failed


def test_cell_in_notch_fails(tmp_path, part_lef):
    result, failed = run_check(tmp_path, "top", top_def(notch_cell=True), [part_lef])
    assert result.returncode == 1
    assert failed == {"notch cells"}, result.stdout
    assert "stray" in result.stdout


def test_wire_in_notch_fails(tmp_path, part_lef):
    result, failed = run_check(tmp_path, "top", top_def(notch_wire=True), [part_lef])
    assert result.returncode == 1
    assert failed == {"notch signal wires"}, result.stdout


def test_channel_of_13_um_fails(tmp_path, part_lef):
    result, failed = run_check(tmp_path, "top", top_def(channel=13.0), [part_lef])
    assert result.returncode == 1
    assert failed == {"channels"}, result.stdout
    assert "13.000" in result.stdout


def test_unknown_statement_fails_loudly(tmp_path):
    text = partition_def().replace("END DESIGN", "WIDGETS 1 ;\nEND DESIGN")
    result, failed = run_check(tmp_path, "partition", text)
    assert result.returncode == 2
    assert "unknown statement WIDGETS" in result.stdout


def test_cell_without_lef_fails_loudly(tmp_path):
    text = partition_def().replace("BUFx24_ASAP7_75t_R", "MYSTERYx1_ASAP7_75t_R", 1)
    result, failed = run_check(tmp_path, "partition", text)
    assert result.returncode == 1
    assert "cannot run: no LEF for MYSTERYx1_ASAP7_75t_R" in result.stdout


def test_package_reads_clog2():
    sys.path.insert(0, str(ROOT / "scripts"))
    import check_floorplan
    values = {"OPEN_BATCHES": 8}
    assert check_floorplan.evaluate("$clog2(OPEN_BATCHES)", values) == 3
    assert check_floorplan.evaluate("$clog2(9)", values) == 4
    assert check_floorplan.evaluate("$clog2(1)", values) == 0


def test_package_unreadable_expression_fails():
    sys.path.insert(0, str(ROOT / "scripts"))
    import check_floorplan
    for expression in ("$clog2(", "$clog2(0)", "OPEN_BATCHES / 2", "$bits(x)"):
        with pytest.raises(check_floorplan.CheckError):
            check_floorplan.evaluate(expression, {"OPEN_BATCHES": 8})
