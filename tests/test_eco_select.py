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


# MOVED-DOWN HOLD
def write_loads(folder, rows, candidates=("hold_a", "hold_b")):
    # rows: (cell, pin, hold_ps, setup_ps at the slow corner, kind), the same hold at every corner and mode
    (folder / "candidates.txt").write_text("".join(f"{name}\n" for name in candidates))
    for corner in CORNERS:
        for mode in ("func", "capture"):
            lines = ["# cell\tendpoint\thold_ps\tsetup_ps\tkind"]
            for cell, pin, hold, setup, kind in rows:
                lines.append("\t".join([cell, pin, str(hold), str(setup) if corner == "slow" else "-", kind]))
            (folder / f"{corner}_{mode}.loads.tsv").write_text("\n".join(lines) + "\n")


def chain_tables(folder, hold, shift_hold=200):
    # the chain of both hold cells, with its own hold slack in shift mode
    write_tables(folder, chain(hold, hold))
    shift = chain(shift_hold, shift_hold)
    for corner in CORNERS:
        lines = ["# inst\tmaster\tsetup\thold\ta\tb\tc\td\tdriver\tslew"] + shift[corner]
        (folder / f"{corner}_shift.tsv").write_text("\n".join(lines) + "\n")


def run_loads(folder, loads):
    pads = folder / "pads.txt"
    candidates = folder / "candidates.out"
    result = subprocess.run([sys.executable, str(SCRIPT), str(folder), str(folder / "remove.txt"),
                             str(folder / "hold.txt"), str(folder / "report.txt"), "--candidates", str(candidates),
                             "--loads", str(loads), "--pads", str(pads)], capture_output=True, text=True)
    removed = (folder / "remove.txt").read_text().split() if (folder / "remove.txt").exists() else None
    return result, removed, pads


def test_refused_cells_are_written_as_candidates(tmp_path):
    write_tables(tmp_path, chain(50, 50))
    out = tmp_path / "candidates.txt"
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path), str(tmp_path / "remove.txt"),
                             str(tmp_path / "hold.txt"), str(tmp_path / "report.txt"), "--candidates", str(out)],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    assert out.read_text() == "hold_a\nhold_b\n"


def test_delay_moves_down_to_the_endpoint_that_needs_it(tmp_path):
    # hold_a alone (40 ps) leaves u_tight at 50 - 40 = 10 ps; one pad (28 ps at FF) brings it to 38 ps
    chain_tables(tmp_path, 50)
    loads = tmp_path / "loads"
    loads.mkdir()
    rows = [(cell, pin, hold, setup, "reg") for cell in ("hold_a", "hold_b")
            for pin, hold, setup in (("u_late/D", 150, -50), ("u_tight/D", 50, 300))]
    write_loads(loads, rows)
    result, removed, pads = run_loads(tmp_path, loads)
    assert result.returncode == 0, result.stderr
    assert removed == ["hold_a", "hold_b"]
    # both cells go: 50 - 80 = -30 ps needs two pads at FF (-30 + 56 = 26 ps)
    assert pads.read_text() == "u_tight/D\t2\n"
    assert "endpoints given delay cells 1, 2 HB2xp67_ASAP7_75t_R in all" in result.stdout


def test_delay_stays_when_the_endpoint_has_no_setup_room(tmp_path):
    chain_tables(tmp_path, 50)
    loads = tmp_path / "loads"
    loads.mkdir()
    rows = [(cell, pin, hold, setup, "reg") for cell in ("hold_a", "hold_b")
            for pin, hold, setup in (("u_late/D", 150, -50), ("u_tight/D", 50, 60))]
    write_loads(loads, rows)
    result, removed, pads = run_loads(tmp_path, loads)
    assert result.returncode == 0, result.stderr
    assert removed == []
    assert pads.read_text() == ""


def test_delay_stays_above_a_macro_input(tmp_path):
    chain_tables(tmp_path, 50)
    loads = tmp_path / "loads"
    loads.mkdir()
    rows = [(cell, "u_ram/wdata_in[0]", 50, 300, "macro") for cell in ("hold_a", "hold_b")]
    write_loads(loads, rows)
    result, removed, _ = run_loads(tmp_path, loads)
    assert result.returncode == 0, result.stderr
    assert removed == []


def test_padded_endpoint_leaves_the_hold_list(tmp_path):
    chain_tables(tmp_path, 50)
    for corner in CORNERS:
        for mode in MODES:
            table = tmp_path / f"{corner}_{mode}.tsv"
            table.write_text(table.read_text() + "\t".join(["endpoint:u_tight/D", "-", "-", "5.0"] + ["-"] * 6) + "\n")
    loads = tmp_path / "loads"
    loads.mkdir()
    rows = [(cell, "u_tight/D", 50, 300, "reg") for cell in ("hold_a", "hold_b")]
    write_loads(loads, rows)
    result, _, _ = run_loads(tmp_path, loads)
    assert result.returncode == 0, result.stderr
    assert (tmp_path / "hold.txt").read_text() == ""


@pytest.mark.parametrize("damage, message", [("bad kind", "kind"), ("no candidate", "no candidate"),
                                             ("short row", "fields"), ("empty", "no endpoint")])
def test_fails_on_damaged_load_tables(tmp_path, damage, message):
    chain_tables(tmp_path, 50)
    loads = tmp_path / "loads"
    loads.mkdir()
    rows = [(cell, "u_tight/D", 50, 300, "reg") for cell in ("hold_a", "hold_b")]
    if damage == "bad kind":
        rows[0] = ("hold_a", "u_tight/D", 50, 300, "flop")
    elif damage == "no candidate":
        rows.append(("hold_z", "u_tight/D", 50, 300, "reg"))
    elif damage == "empty":
        rows = [rows[0]]
    write_loads(loads, rows)
    if damage == "short row":
        table = loads / "fast_func.loads.tsv"
        table.write_text(table.read_text() + "hold_a\tu_x/D\t1\n")
    result, _, _ = run_loads(tmp_path, loads)
    assert result.returncode != 0
    assert message in result.stderr


def test_fails_on_a_missing_load_table(tmp_path):
    chain_tables(tmp_path, 50)
    loads = tmp_path / "loads"
    loads.mkdir()
    write_loads(loads, [(cell, "u_tight/D", 50, 300, "reg") for cell in ("hold_a", "hold_b")])
    (loads / "typical_capture.loads.tsv").unlink()
    result, _, _ = run_loads(tmp_path, loads)
    assert result.returncode != 0
    assert "typical_capture.loads.tsv" in result.stderr


def test_delay_stays_when_shift_mode_has_no_hold_room(tmp_path):
    # the endpoints could take pads, but the cells' own hold in shift mode (50 ps) can't lose 40 ps
    chain_tables(tmp_path, 50, shift_hold=50)
    loads = tmp_path / "loads"
    loads.mkdir()
    write_loads(loads, [(cell, "u_tight/D", 50, 300, "reg") for cell in ("hold_a", "hold_b")])
    result, removed, _ = run_loads(tmp_path, loads)
    assert result.returncode == 0, result.stderr
    assert removed == []
