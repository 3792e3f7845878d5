import pathlib
import subprocess

ROOT = pathlib.Path(__file__).resolve().parents[1]

PART_CHAINS = 2
TOP_OWN_CHAINS = 3
TOP_CHAINS = 4 * PART_CHAINS + TOP_OWN_CHAINS

PACKAGE = """package ddu_pkg;
  localparam int STACKS = 4;
  localparam int PART_SCAN_CHAINS = %d;
  localparam int TOP_OWN_SCAN_CHAINS = %d;
  localparam int TOP_SCAN_CHAINS = STACKS * PART_SCAN_CHAINS + TOP_OWN_SCAN_CHAINS;
endpackage
""" % (PART_CHAINS, TOP_OWN_CHAINS)

# chain 0: three flops with a buffer before the last, chain 1: an inverter, then two flops
PART_FLOPS = {
    "f00": "scan_in[0]", "f01": "q00", "f02": "q01_buffered",
    "f10": "scan_in_1_inverted", "f11": "q10",
}
PART_OUTPUTS = {"f02": "q02", "f11": "q11"}


def partition(si=None, se=None, extra=()):
    si = dict(PART_FLOPS, **(si or {}))
    se = se or {}
    lines = ["module ddu_partition (clk, rst_n, scan_en, test_mode, scan_in, scan_out);",
             " input clk;", " input rst_n;", " input scan_en;", " input test_mode;",
             " input [1:0] scan_in;", " output [1:0] scan_out;",
             " wire clk_leaf, scan_enable, q00, q01, q01_buffered, q02, q10, q11, scan_in_1_inverted, data;",
             " BUFx2_ASAP7_75t_R clock_buffer (.A(clk), .Y(clk_leaf));",
             " BUFx2_ASAP7_75t_L enable_buffer (.A(scan_en), .Y(scan_enable));",
             " HB1xp67_ASAP7_75t_R hold_buffer (.A(q01), .Y(q01_buffered));",
             " INVx1_ASAP7_75t_R input_inverter (.A(scan_in[1]), .Y(scan_in_1_inverted));",
             " AND2x2_ASAP7_75t_R data_gate (.A(q00), .B(rst_n), .Y(data));"]
    for flop, source in si.items():
        output = PART_OUTPUTS.get(flop, "q" + flop[1:])
        lines.append(" SDFHx1_ASAP7_75t_%s %s (.CLK(clk_leaf), .D(data), .SE(%s), .SI(%s), .QN(%s));" % (
            "L" if flop.endswith("1") else "R", flop, se.get(flop, "scan_enable"), source, output))
    lines += list(extra)
    lines += [" assign scan_out[0] = q02;", " assign scan_out[1] = q11;", "endmodule", ""]
    return "\n".join(lines)


# a spare flop on the ties, and one that a metal fix reads, off the chains or stitched after f00
FREE_SPARE = [" SDFHx1_ASAP7_75t_L spare_00_dff_0 (.CLK(clk_leaf), .D(1'b0), .SE(1'b0), .SI(1'b0), .QN());"]


def used_spare(stitched, plain=False):
    flop = " DFFHQNx1_ASAP7_75t_L spare_00_dff_1 (.CLK(clk_leaf), .D(data), .QN(metal_flag));" if plain else \
        " SDFHx1_ASAP7_75t_L spare_00_dff_1 (.CLK(clk_leaf), .D(data), .SE(%s), .SI(%s), .QN(metal_flag));" % (
            ("scan_enable", "q00") if stitched else ("1'b0", "1'b0"))
    return [" wire metal_flag, metal_read;", flop,
            " AND2x2_ASAP7_75t_R metal_gate (.A(metal_flag), .B(rst_n), .Y(metal_read));"]


def top(partition_outputs=None):
    lines = ["module ddu_top (clk, ring_clk, rst_n, ring_rst_n, scan_en, test_mode, scan_in, scan_out);",
             " input clk;", " input ring_clk;", " input rst_n;", " input ring_rst_n;", " input scan_en;",
             " input test_mode;", " input [%d:0] scan_in;" % (TOP_CHAINS - 1),
             " output [%d:0] scan_out;" % (TOP_CHAINS - 1),
             " wire clk_root, ring_leaf;",
             " BUFx4_ASAP7_75t_R clock_root (.A(clk), .Y(clk_root));",
             " BUFx2_ASAP7_75t_R ring_clock (.A(ring_clk), .Y(ring_leaf));"]
    for stack in range(4):
        low = stack * PART_CHAINS
        outputs = (partition_outputs or {}).get(stack, "{scan_out[%d], scan_out[%d]}" % (low + 1, low))
        lines.append(" ddu_partition u_part%d (.clk(clk_root), .rst_n(rst_n), .scan_en(scan_en), "
                     ".test_mode(test_mode), .scan_in({scan_in[%d], scan_in[%d]}), .scan_out(%s));" % (
                         stack, low + 1, low, outputs))
    for chain in range(4 * PART_CHAINS, TOP_CHAINS):
        clock = "ring_leaf" if chain == TOP_CHAINS - 1 else "clk_root"
        lines.append(" wire own_%d_a;" % chain)
        lines.append(" SDFHx1_ASAP7_75t_R own_%d_first (.CLK(%s), .D(1'b0), .SE(scan_en), .SI(scan_in[%d]), "
                     ".QN(own_%d_a));" % (chain, clock, chain, chain))
        lines.append(" SDFHx2_ASAP7_75t_L own_%d_second (.CLK(%s), .D(1'b1), .SE(scan_en), .SI(own_%d_a), "
                     ".QN(scan_out[%d]));" % (chain, clock, chain, chain))
    lines += ["endmodule", ""]
    return "\n".join(lines)


def check(tmp_path, target, part_text, top_text=None):
    (tmp_path / "ddu_pkg.sv").write_text(PACKAGE)
    (tmp_path / "partition.v").write_text(part_text)
    variables = ["SCAN_PACKAGE=%s" % (tmp_path / "ddu_pkg.sv"), "SCAN_PART_NETLIST=%s" % (tmp_path / "partition.v"),
                 "CHECK_DIR=%s" % (tmp_path / "checks")]
    if top_text is not None:
        (tmp_path / "top.v").write_text(top_text)
        variables.append("SCAN_TOP_NETLIST=%s" % (tmp_path / "top.v"))
    result = subprocess.run(["make", "--no-print-directory", "-C", str(ROOT), target] + variables,
                            capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


def test_good_partition_passes(tmp_path):
    status, output = check(tmp_path, "check-scan-partition", partition())
    assert status == 0, output
    assert "PASS chain 0: 3 flops, inverts 1" in output
    assert "PASS chain 1: 2 flops, inverts 1" in output
    assert "all 2 chains passed" in output


def test_cut_chain_fails_in_the_trace(tmp_path):
    status, output = check(tmp_path, "check-scan-partition", partition(si={"f01": "1'b0"}))
    assert status != 0
    assert "FAIL chain 0" in output and "stops after 1 flops" in output
    assert "FAIL chain membership: 3 of 5" in output


def test_crossed_chains_fail(tmp_path):
    status, output = check(tmp_path, "check-scan-partition", partition(si={"f01": "q10", "f11": "q00"}))
    assert status != 0
    assert "ends at scan_out[1]" in output and "ends at scan_out[0]" in output
    assert "chain 1's marker" in output


def test_stuck_scan_enable_fails_in_the_shift(tmp_path):
    status, output = check(tmp_path, "check-scan-partition", partition(se={"f10": "1'b0"}))
    assert status != 0
    assert "PASS chain 0" in output
    assert "FAIL chain 1" in output and "shift failed" in output


def test_good_top_passes(tmp_path):
    status, output = check(tmp_path, "check-scan-top", partition(), top())
    assert status == 0, output
    assert "PASS chain 3: 2 flops, inverts 1, clock clk" in output
    assert "PASS chain %d: 2 flops, inverts 0, clock ring_clk" % (TOP_CHAINS - 1) in output


def test_crossed_partition_pins_fail_at_the_top(tmp_path):
    status, output = check(tmp_path, "check-scan-top", partition(), top({1: "{scan_out[2], scan_out[3]}"}))
    assert status != 0
    assert "FAIL chain 2" in output and "ends at scan_out[3]" in output
    assert "FAIL chain 3" in output and "ends at scan_out[2]" in output


def test_free_spare_flop_stays_off_the_chains(tmp_path):
    status, output = check(tmp_path, "check-scan-partition", partition(extra=FREE_SPARE))
    assert status == 0, output
    assert "5 scan flops, 1 free spare flops off the chains" in output
    assert "PASS chain membership: 5 of 5" in output


def test_used_spare_flop_off_the_chains_fails(tmp_path):
    status, output = check(tmp_path, "check-scan-partition", partition(extra=FREE_SPARE + used_spare(False)))
    assert status != 0
    assert "FAIL chain membership: 5 of 6 scan flops on a chain; off every chain: spare_00_dff_1" in output


def test_used_plain_spare_flop_fails(tmp_path):
    status, output = check(tmp_path, "check-scan-partition", partition(extra=FREE_SPARE + used_spare(False, True)))
    assert status != 0
    assert "FAIL plain flops: 1 flops without scan besides the synchronizer stages and free spares: " \
        "spare_00_dff_1" in output


def test_used_spare_flop_stitched_passes(tmp_path):
    status, output = check(tmp_path, "check-scan-partition",
                           partition(si={"f01": "metal_flag"}, extra=FREE_SPARE + used_spare(True)))
    assert status == 0, output
    assert "PASS chain 0: 4 flops, inverts 0" in output
    assert "PASS chain membership: 6 of 6" in output
