#!/usr/bin/env python3
"""Tables of the SRAM timing sessions of one routed top.

Usage: sram_timing.py SESSION_DIR TABLE
SESSION_DIR holds func_ss.tsv, func_ff.tsv, shift_ss.tsv and shift_ff.tsv.
"""

import math
import sys

SESSIONS = [("func", "ss"), ("func", "ff"), ("shift", "ss"), ("shift", "ff")]
LEAD_BAND_PS = (60, 95)

# fields of each kind of line, "t" a time in ps, "t?" a time or none, "n" a count, "s" a name
FIELDS = {
    "session": ["s", "s", "t", "s", "s"],
    "registers": ["n", "t"],
    "macro": ["s", "s", "t", "s", "s", "t", "s"],
    "neighbour": ["s", "s", "s", "t"],
    "gate": ["s", "s", "s"] + ["t?"] * 9,
    "window": ["s", "t"],
    "path": ["s", "s", "s", "t"],
    "worst": ["s", "s", "s", "t?", "s", "s"],
    "end": [],
}


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


def parse_line(where, line):
    kind, *values = line.split("\t")
    if kind not in FIELDS or len(values) != len(FIELDS[kind]):
        fail(f"{where}: cannot parse: {line}")
    parsed = []
    for value, field in zip(values, FIELDS[kind]):
        if field == "s":
            if not value:
                fail(f"{where}: empty name: {line}")
            parsed.append(value)
        elif field == "t?" and value == "none":
            parsed.append(None)
        else:
            try:
                number = int(value) if field == "n" else float(value)
            except ValueError:
                fail(f"{where}: cannot parse: {line}")
            if not math.isfinite(number):
                fail(f"{where}: cannot parse: {line}")
            parsed.append(number)
    return kind, parsed


def read_session(directory, mode, corner):
    path = f"{directory}/{mode}_{corner}.tsv"
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError:
        fail(f"{path}: missing")
    session = {"macros": {}, "neighbours": {}, "gates": {}, "paths": [], "worst": []}
    ended = False
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        if ended:
            fail(f"{where}: line after the end")
        kind, values = parse_line(where, line)
        if number == 1 and kind != "session":
            fail(f"{where}: no session line")
        if kind == "session":
            if number != 1 or values[:2] != [mode, corner]:
                fail(f"{where}: session {values[0]} {values[1]} in the file of {mode} {corner}")
            session["period"], session["database"], session["parasitics"] = values[2:]
        elif kind == "registers":
            session["registers"] = values
        elif kind == "window":
            if values[0] != ("hold" if corner == "ff" else "setup"):
                fail(f"{where}: a {values[0]} window at {corner}")
            session["window"] = values[1]
        elif kind == "macro":
            session["macros"][values[0]] = values[1:]
            session["neighbours"][values[0]] = []
        elif kind == "neighbour":
            if values[0] not in session["macros"]:
                fail(f"{where}: register of an unlisted macro")
            session["neighbours"][values[0]].append(values[1:])
        elif kind == "gate":
            session["gates"][values[0]] = values[1:]
        elif kind == "path":
            session["paths"].append(values)
        elif kind == "worst":
            session["worst"].append(values)
        else:
            ended = True
    if not ended:
        fail(f"{path}: ends early")
    if "registers" not in session or "window" not in session or not session["macros"]:
        fail(f"{path}: no registers, window or macros")
    return session


def literal(name):
    return f"``{name}``"


def ps(value):
    return "none" if value is None else f"{value:.1f}"


def signed(value):
    return "none" if value is None else f"{value:+.1f}"


def table(headers, rows):
    widths = [max([len(header)] + [len(row[column]) for row in rows]) for column, header in enumerate(headers)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return [rule, line(headers), rule] + [line(row) for row in rows] + [rule, ""]


def section(title):
    return [title, "-" * len(title), ""]


def mean(values):
    return sum(values) / len(values) if values else None


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    directory, table_path = sys.argv[1:]
    sessions = {(mode, corner): read_session(directory, mode, corner) for mode, corner in SESSIONS}
    func_ss, func_ff = sessions["func", "ss"], sessions["func", "ff"]
    macros = sorted(func_ss["macros"])
    for key, session in sessions.items():
        if sorted(session["macros"]) != macros:
            fail(f"{directory}: {key[0]} {key[1]} lists other macros")
        if session["database"] != func_ss["database"]:
            fail(f"{directory}: {key[0]} {key[1]} timed another database")
        for macro in macros:
            clocking = [session["macros"][macro][index] for index in (2, 3, 5)]
            if clocking != [func_ss["macros"][macro][index] for index in (2, 3, 5)]:
                fail(f"{directory}: {macro} has another clock cell in {key[0]} {key[1]}")

    out = ["SRAM timing", "===========", ""]
    out += ["Generated by ``make sram-timing`` (flow/musca_top_lp_eco/sram_timing.py); do not edit.", ""]
    out += [
        f"Database {literal(func_ss['database'])}, with the parasitics "
        f"{literal(func_ss['parasitics'])} at SS and {literal(func_ff['parasitics'])} at FF. "
        f"Times are in ps. Clock arrivals are late arrivals of the rising edge of clk with on-chip "
        f"variation, in func mode ({func_ss['period']:.1f} ps). Slacks come from the router's timer, "
        f"which takes a gate's inputs that share one net as switching together where sign-off's timer "
        f"does not, so a path through such a gate can show a few ps less slack than in sign-off.",
        "",
    ]

    # paths in the windows
    out += section("Paths in the windows")
    out += [
        f"Every path that starts at an SRAM's rd_out or ends at its addr_in, we_in, wd_in or ce_in "
        f"with less than {func_ss['window']:.0f} ps of setup slack at SS or less than "
        f"{func_ff['window']:.0f} ps of hold slack at FF, each start and end once at its worst.",
        "",
    ]
    rows = []
    for (mode, corner), session in sessions.items():
        for check, start, end, slack in session["paths"]:
            rows.append([mode, corner.upper(), check, ps(slack), literal(start), literal(end)])
    rows.sort(key=lambda row: (row[0], row[2], float(row[3])))
    if rows:
        out += table(["mode", "corner", "check", "slack", "start", "end"], rows)
    else:
        out += ["No path at an SRAM pin falls in either window, in either mode.", ""]

    # worst path at each macro
    out += section("Worst paths at each macro")
    out += [
        "The worst setup path at SS and hold path at FF into each macro's inputs and out of its "
        "rd_out, whatever the slack.",
        "",
    ]
    rows = []
    for macro in macros:
        for (mode, corner), session in sessions.items():
            found = {(row[0], row[1]): row for row in session["worst"]}
            if (macro, "into") not in found or (macro, "out_of") not in found:
                fail(f"{directory}: no worst paths of {macro} in {mode} {corner}")
            into, out_of = found[macro, "into"], found[macro, "out_of"]
            rows.append([literal(macro), mode, f"{into[2]} {corner.upper()}", ps(into[3]), literal(into[4]),
                         ps(out_of[3]), literal(out_of[5])])
    out += table(["macro", "mode", "check", "into", "from", "out of", "to"], rows)

    # clock arrivals
    count, register_mean = func_ss["registers"]
    out += section("Clock arrival at each macro")
    out += [
        f"Each macro's clock pin against the mean of the {count} registers on clk (tiles, SRAMs and "
        f"clock gates left out), {register_mean:.1f} ps at SS and {func_ff['registers'][1]:.1f} ps at FF, "
        f"with the cell that drives the pin and the arrival at that cell's clock input.",
        "",
    ]
    rows = []
    for macro in macros:
        master, arrival_ss, cell, cell_master, input_ss, _ = func_ss["macros"][macro]
        arrival_ff, _, _, input_ff, _ = func_ff["macros"][macro][1:]
        rows.append([literal(macro), master, ps(arrival_ss), ps(arrival_ff), signed(arrival_ss - register_mean),
                     signed(arrival_ff - func_ff["registers"][1]), literal(cell), cell_master, ps(input_ss),
                     ps(input_ff)])
    out += table(["macro", "master", "SS", "FF", "SS to mean", "FF to mean", "clock cell", "cell master", "cell in SS",
                  "cell in FF"], rows)

    # registers on the clock cell's input net
    out += section("Registers beside each clock cell")
    out += [
        "Every register and clock gate clock pin on the net that feeds the clock cell's input (A of a "
        "buffer, CLK of a clock gate), with the macro's arrival against their mean. The SRAMs' own "
        "clock cells are left out.",
        "",
    ]
    summary = []
    rows = []
    for macro in macros:
        arrival_ss, net = func_ss["macros"][macro][1], func_ss["macros"][macro][5]
        arrival_ff = func_ff["macros"][macro][1]
        at_ff = {pin: arrival for pin, _, arrival in func_ff["neighbours"][macro]}
        pins = func_ss["neighbours"][macro]
        if sorted(at_ff) != sorted(pin for pin, _, _ in pins):
            fail(f"{directory}: the registers beside {macro} differ between SS and FF")
        for pin, master, arrival in pins:
            rows.append([literal(macro), literal(pin), master, ps(arrival), ps(at_ff[pin])])
        mean_ss = mean([arrival for _, _, arrival in pins])
        mean_ff = mean(list(at_ff.values()))
        summary.append([literal(macro), literal(net), str(len(pins)), ps(mean_ss), ps(mean_ff),
                        signed(None if mean_ss is None else arrival_ss - mean_ss),
                        signed(None if mean_ff is None else arrival_ff - mean_ff)])
    out += table(["macro", "input net", "pins", "mean SS", "mean FF", "macro SS to mean", "macro FF to mean"],
                 summary)
    if rows:
        out += table(["macro", "clock pin", "master", "SS", "FF"], rows)

    # clock gate enables
    out += section("Clock gate enables")
    gated = [macro for macro in macros if macro in func_ss["gates"]]
    for key, session in sessions.items():
        if sorted(session["gates"]) != gated:
            fail(f"{directory}: {key[0]} {key[1]} lists other clock gates")
    if not gated:
        out += ["No SRAM clock is driven by a clock gate.", ""]
    else:
        out += [
            "Setup and hold slack of each gate's enable (ENA) in both modes at both corners.",
            "",
        ]
        rows = []
        for macro in gated:
            for (mode, corner), session in sessions.items():
                gate, master, setup, _, _, hold, _, _, _, _, _ = session["gates"][macro]
                rows.append([literal(macro), literal(gate), master, mode, corner.upper(), ps(setup), ps(hold)])
        out += table(["macro", "gate", "gate master", "mode", "corner", "ENA setup", "ENA hold"], rows)
        low, high = LEAD_BAND_PS
        out += [
            f"The enable's lead on ce_in is the required time at ce_in less the required time at ENA, "
            f"both on the setup check at SS. The band is {low} to {high} ps.",
            "",
        ]
        rows = []
        for macro in gated:
            for mode in ("func", "shift"):
                figures = sessions[mode, "ss"]["gates"][macro]
                enable_arrival, enable_required = figures[3], figures[4]
                chip_enable_slack, chip_enable_arrival, chip_enable_required = figures[8:11]
                lead = None
                if enable_required is not None and chip_enable_required is not None:
                    lead = chip_enable_required - enable_required
                inside = "none" if lead is None else ("yes" if low <= lead <= high else "no")
                rows.append([literal(macro), mode, ps(enable_required), ps(chip_enable_required), ps(lead), inside,
                             ps(enable_arrival), ps(chip_enable_arrival), ps(chip_enable_slack)])
        out += table(["macro", "mode", "ENA required", "ce_in required", "lead", "in band", "ENA arrival",
                      "ce_in arrival", "ce_in setup"], rows)

    with open(table_path, "w") as handle:
        handle.write("\n".join(out))
    windows = sum(len(session["paths"]) for session in sessions.values())
    print(f"sram_timing: {len(macros)} macros, {len(gated)} clock gates, {windows} paths in the windows, "
          f"written to {table_path}")


if __name__ == "__main__":
    main()
