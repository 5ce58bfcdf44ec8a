"""flow/eco_select.py on small tables written here: what it removes, what it keeps, and that it fails on bad input."""
import subprocess
import sys
from pathlib import Path

import pytest

SCRIPT = Path(__file__).resolve().parent.parent / "flow" / "eco_select.py"
CORNERS = ("slow", "typical", "fast")
MODES = ("func", "capture", "shift")


def row(name, master, setup, hold, delay, driver, slew="100"):
    # early arrivals: input 100 ps, output 100 + delay, for rise and fall; worst slew at the output's loads
    return "\t".join([name, master, str(setup), str(hold), "100", str(100 + delay), "100", str(100 + delay), driver,
                      slew])


def write_tables(folder, rows_by_corner, ends=()):
    for corner in CORNERS:
        for mode in MODES:
            lines = ["# inst\tmaster\tsetup\thold\ta\tb\tc\td\tdriver\tslew"]
            lines += rows_by_corner[corner]
            for end in ends:
                pin, slack, mark = end if len(end) == 3 else (*end, "-")
                lines.append("\t".join([f"endpoint:{pin}", mark, "-", str(slack), "-", "-", "-", "-", "-", "-"]))
            (folder / f"{corner}_{mode}.tsv").write_text("\n".join(lines) + "\n")


def run(folder):
    out = folder / "remove.txt"
    hold = folder / "hold.txt"
    report = folder / "report.txt"
    result = subprocess.run([sys.executable, str(SCRIPT), str(folder), str(out), str(hold), str(report)],
                            capture_output=True, text=True)
    removed = out.read_text().split() if out.exists() else None
    return result, removed, hold


def chain(hold_a, hold_b, slew_b="100", slew_other="100"):
    # port -> hold_a -> hold_b -> other -> flop; both hold cells on a path that misses setup at the slow corner
    return {corner: [row("hold_a", "HB4xp67_ASAP7_75t_R", -50, hold_a, 40, "port:in"),
                     row("hold_b", "HB4xp67_ASAP7_75t_R", -50, hold_b, 40, "hold_a", slew_b),
                     "\t".join(["other", "BUFx2_ASAP7_75t_R"] + ["-"] * 6 + ["hold_b", slew_other])]
            for corner in CORNERS}


def test_both_cells_go_when_hold_allows(tmp_path):
    write_tables(tmp_path, chain(200, 200))
    result, removed, _ = run(tmp_path)
    assert result.returncode == 0, result.stderr
    assert removed == ["hold_a", "hold_b"]


def test_second_cell_stays_when_the_sum_breaks_hold(tmp_path):
    # each cell alone leaves 70 - 40 = 30 ps, both together 70 - 80 < 15 ps
    write_tables(tmp_path, chain(70, 70))
    result, removed, _ = run(tmp_path)
    assert result.returncode == 0, result.stderr
    assert len(removed) == 1


def test_nothing_goes_without_hold_room(tmp_path):
    write_tables(tmp_path, chain(50, 50))
    result, removed, _ = run(tmp_path)
    assert result.returncode == 0, result.stderr
    assert removed == []


def test_cells_above_a_slow_net_stay(tmp_path):
    # the buffer below both cells drives a net over the slew limit, which repair_design will buffer
    write_tables(tmp_path, chain(200, 200, slew_other="400"))
    result, removed, _ = run(tmp_path)
    assert result.returncode == 0, result.stderr
    assert removed == []
    assert "kept (slew repair below) 2" in result.stdout


def test_only_the_cells_above_a_slow_net_stay(tmp_path):
    # hold_b's own output net is over the limit: hold_b and hold_a above it stay
    tables = chain(200, 200, slew_b="300")
    for corner in CORNERS:
        tables[corner].append(row("hold_c", "HB4xp67_ASAP7_75t_R", -50, 200, 40, "port:in2"))
    write_tables(tmp_path, tables)
    result, removed, _ = run(tmp_path)
    assert result.returncode == 0, result.stderr
    assert removed == ["hold_c"]


def test_hold_endpoints_below_the_listing_margin_are_listed(tmp_path):
    # below 10 ps is listed, so that a delay cell covers the reroute's drift at FF; 10 ps and above is not
    write_tables(tmp_path, chain(200, 200), ends=[("u_a/SI", -9.3), ("u_b/D", 1.0), ("u_c/D", 10.0)])
    result, _, hold = run(tmp_path)
    assert result.returncode == 0, result.stderr
    assert hold.read_text() == "u_a/SI\t-9.3\nu_b/D\t1.0\n"


def test_macro_inputs_are_listed_below_their_own_margin(tmp_path):
    # a macro data input (marked "macro") is listed below 30 ps, a register input only below 10 ps
    ends = [("u_ram.u_macro/wdata_in[3]", 12.5, "macro"), ("u_ram.u_macro/wdata_in[4]", 30.0, "macro"),
            ("u_d/D", 12.5)]
    write_tables(tmp_path, chain(200, 200), ends=ends)
    result, _, hold = run(tmp_path)
    assert result.returncode == 0, result.stderr
    assert hold.read_text() == "u_ram.u_macro/wdata_in[3]\t12.5\n"


def test_fails_on_an_unknown_endpoint_mark(tmp_path):
    write_tables(tmp_path, chain(200, 200), ends=[("u_d/D", 1.0, "port")])
    result, _, _ = run(tmp_path)
    assert result.returncode != 0
    assert "marked" in result.stderr


def test_fails_on_a_missing_table(tmp_path):
    write_tables(tmp_path, chain(200, 200))
    (tmp_path / "fast_shift.tsv").unlink()
    result, _, _ = run(tmp_path)
    assert result.returncode != 0
    assert "fast_shift.tsv" in result.stderr


def break_value(path):
    path.write_text(path.read_text().replace("\t200\t", "\tabc\t", 1))


def break_row(path):
    path.write_text(path.read_text() + "hold_c\tHB4xp67_ASAP7_75t_R\t1\n")


@pytest.mark.parametrize("table, damage, message", [("typical_func.tsv", break_value, "unparsed"),
                                                     ("slow_shift.tsv", break_row, "fields")])
def test_fails_on_a_damaged_table(tmp_path, table, damage, message):
    write_tables(tmp_path, chain(200, 200))
    damage(tmp_path / table)
    result, _, _ = run(tmp_path)
    assert result.returncode != 0
    assert message in result.stderr
