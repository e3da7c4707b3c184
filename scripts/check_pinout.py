#!/usr/bin/env python3
import argparse
import csv
import json
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DEFAULT_LPF = ROOT / "constraints" / "salado_jf.lpf"
DEFAULT_PINOUT = ROOT / "constraints" / "pinout.csv"
DEFAULT_IODB = Path("/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json")
INPUT_CLOCKS = {"bunch_clk": 40.0, "osc_clk": 25.0, "rgmii_rxc": 125.0}
PACKAGE = "CABGA756"

PINOUT_COLUMNS = ["port", "site", "bank", "io_type", "direction", "pair_role", "complement"]
LVDS_PAIRS = 40
LVDS_BANKS = {2, 3, 6, 7}
DIRECTIONS = {"input": "in", "output": "out", "inout": "inout"}

# Output supply of every I/O standard the board uses
IO_TYPE_VCCIO = {
    "LVDS": "2.5",
    "LVCMOS25": "2.5",
    "LVCMOS25D": "2.5",
    "LVCMOS33": "3.3",
    "LVCMOS33D": "3.3",
    "LVTTL33": "3.3",
    "LVCMOS18": "1.8",
    "LVCMOS15": "1.5",
    "LVCMOS12": "1.2",
}

# IOBUF keys that nextpnr-ecp5 knows, any other key only draws a warning
IOBUF_KEYS = {
    "IO_TYPE", "BANK", "BANK_VCC", "VREF", "PULLMODE", "DRIVE", "SLEWRATE", "CLAMP",
    "OPENDRAIN", "DIFFRESISTOR", "DIFFDRIVE", "HYSTERESIS", "TERMINATION",
}

NAME = r'"?([A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?)"?'
LOCATE_RE = re.compile(r'^LOCATE\s+COMP\s+' + NAME + r'\s+SITE\s+"?([A-Z]+\d+)"?$')
IOBUF_RE = re.compile(r'^IOBUF\s+PORT\s+' + NAME + r'((?:\s+[A-Z_]+=[A-Za-z0-9_.]+)+)$')
FREQUENCY_RE = re.compile(r'^FREQUENCY\s+(PORT|NET)\s+"?([^"\s]+)"?\s+([0-9]+(?:\.[0-9]+)?)\s+(MHZ|KHZ|HZ)$',
                          re.IGNORECASE)
BLOCK_RE = re.compile(r'^BLOCK\s+(ASYNCPATHS|RESETPATHS)$')


class PinoutError(Exception):
    pass


def parse_lpf(path):
    """Return locates, iobufs and frequencies, or raise on the first unparsed statement."""
    locates, iobufs, frequencies = {}, {}, []
    errors = []
    pending, start_line = "", 0
    for number, raw in enumerate(path.read_text().splitlines(), start=1):
        line = raw.split("#", 1)[0].split("//", 1)[0]
        if not line.strip():
            continue
        if not pending.strip():
            start_line = number
        pending += " " + line
        while ";" in pending:
            statement, pending = pending.split(";", 1)
            statement = " ".join(statement.split())
            if statement:
                parse_statement(statement, start_line, locates, iobufs, frequencies, errors)
            start_line = number
    if pending.strip():
        errors.append(f"{path.name}:{start_line}: statement without a closing ';': {pending.strip()!r}")
    return locates, iobufs, frequencies, errors


def parse_statement(statement, line, locates, iobufs, frequencies, errors):
    where = f"line {line}"
    match = LOCATE_RE.match(statement)
    if match:
        port, site = match.groups()
        if port in locates:
            errors.append(f"{where}: second LOCATE for {port}")
        locates[port] = site
        return
    match = IOBUF_RE.match(statement)
    if match:
        port, settings = match.groups()
        attributes = dict(item.split("=", 1) for item in settings.split())
        unknown = sorted(set(attributes) - IOBUF_KEYS)
        if unknown:
            errors.append(f"{where}: IOBUF attribute {', '.join(unknown)} is not applied by nextpnr")
        if "IO_TYPE" not in attributes:
            errors.append(f"{where}: IOBUF for {port} has no IO_TYPE")
        if port in iobufs:
            errors.append(f"{where}: second IOBUF for {port}")
        iobufs[port] = attributes
        return
    match = FREQUENCY_RE.match(statement)
    if match:
        kind, target, value, unit = match.groups()
        frequencies.append((kind.upper(), target, float(value), unit.upper()))
        return
    if BLOCK_RE.match(statement):
        return
    errors.append(f"{where}: unparsed LPF statement {statement!r}")


def read_pinout(path):
    with path.open(newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != PINOUT_COLUMNS:
            raise PinoutError(f"{path.name}: header must be {','.join(PINOUT_COLUMNS)}, found {header}")
        rows = {}
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(PINOUT_COLUMNS):
                raise PinoutError(f"{path.name}:{number}: expected {len(PINOUT_COLUMNS)} fields, found {len(fields)}")
            row = dict(zip(PINOUT_COLUMNS, fields))
            if row["port"] in rows:
                raise PinoutError(f"{path.name}:{number}: port {row['port']} listed twice")
            if not row["bank"].isdigit():
                raise PinoutError(f"{path.name}:{number}: bank {row['bank']!r} is not a number")
            if row["direction"] not in DIRECTIONS.values():
                raise PinoutError(f"{path.name}:{number}: direction {row['direction']!r} is not in, out or inout")
            if row["pair_role"] not in ("P", "single"):
                raise PinoutError(f"{path.name}:{number}: pair role {row['pair_role']!r} is not P or single")
            rows[row["port"]] = row
    if not rows:
        raise PinoutError(f"{path.name}: no ports")
    return rows


def read_iodb(path):
    database = json.loads(path.read_text())
    balls = database["packages"][PACKAGE]
    metadata = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    by_location = {(v["row"], v["col"], v["pio"]): ball for ball, v in balls.items()}
    return balls, metadata, by_location


def netlist_ports(netlist, top):
    design = json.loads(Path(netlist).read_text())
    modules = design.get("modules", {})
    if top is None:
        tops = [name for name, module in modules.items()
                if str(module.get("attributes", {}).get("top", "0")).strip("0") != ""]
        if len(tops) != 1:
            raise PinoutError(f"{netlist}: cannot tell the top module, name it with --top")
        top = tops[0]
    if top not in modules:
        raise PinoutError(f"{netlist}: no module {top}")
    bits = {}
    for name, port in modules[top]["ports"].items():
        width = len(port["bits"])
        direction = DIRECTIONS[port["direction"]]
        if width == 1 and "upto" not in port and port.get("offset", 0) == 0:
            bits[name] = direction
        else:
            offset = port.get("offset", 0)
            for index in range(width):
                bits[f"{name}[{offset + index}]"] = direction
    return top, bits


def rtl_netlist(sources, top, workdir):
    yosys = shutil.which("yosys")
    if yosys is None:
        raise PinoutError("yosys is not on PATH, so the top-level ports cannot be read")
    datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True, check=True).stdout.strip()
    output = Path(workdir) / "ports.json"
    # The carry cell that rtl/core/carry_compare.sv places is not in yosys's black-box list.
    carry_cell = Path(__file__).resolve().parents[1] / "sim/ecp5/CCU2C.sv"
    script = (f"read_slang -v {datdir}/ecp5/cells_bb.v --empty-blackboxes --blackboxed-module CCU2C {carry_cell} "
              f"{' '.join(map(str, sources))} "
              f"--top {top}; hierarchy -top {top}; write_json {output}")
    result = subprocess.run([yosys, "-q", "-p", script], capture_output=True, text=True, timeout=600)
    if result.returncode != 0:
        raise PinoutError(f"yosys could not read the top {top}:\n{result.stdout}{result.stderr}")
    return output


def check(lpf_path, pinout_path, iodb_path, ports):
    errors = []
    locates, iobufs, frequencies, lpf_errors = parse_lpf(lpf_path)
    errors += [f"{lpf_path.name}: {message}" for message in lpf_errors]
    table = read_pinout(pinout_path)
    balls, metadata, by_location = read_iodb(iodb_path)

    # LPF AGAINST THE FROZEN TABLE
    for port, row in table.items():
        if port not in locates:
            errors.append(f"{port}: no LOCATE in the LPF (frozen site {row['site']})")
        elif locates[port] != row["site"]:
            errors.append(f"{port}: LOCATE site {locates[port]} differs from frozen site {row['site']}")
        if port not in iobufs:
            errors.append(f"{port}: no IOBUF in the LPF (frozen IO_TYPE {row['io_type']})")
        elif iobufs[port].get("IO_TYPE") != row["io_type"]:
            errors.append(f"{port}: IO_TYPE {iobufs[port].get('IO_TYPE')} differs from frozen {row['io_type']}")
    for port in sorted(set(locates) | set(iobufs)):
        if port not in table:
            errors.append(f"{port}: constrained in the LPF but not in the frozen table")
    for kind, target, _, _ in frequencies:
        if kind == "PORT" and target not in table:
            errors.append(f"FREQUENCY PORT {target}: no such port in the frozen table")

    # CLOCK CONSTRAINTS
    scale = {"MHZ": 1.0, "KHZ": 1e-3, "HZ": 1e-6}
    constrained = {target: float(value) * scale[unit.upper()] for kind, target, value, unit in frequencies if kind == "PORT"}
    for port, megahertz in INPUT_CLOCKS.items():
        if port not in constrained:
            errors.append(f"{port}: no FREQUENCY PORT constraint, expected {megahertz} MHz")
        elif abs(constrained[port] - megahertz) > 1e-6:
            errors.append(f"{port}: FREQUENCY {constrained[port]} MHz differs from {megahertz} MHz")

    # TABLE AGAINST THE DEVICE DATABASE
    used = {}
    lvds = []
    bank_supply = {}
    for port, row in table.items():
        site = row["site"]
        if site not in balls:
            errors.append(f"{port}: ball {site} is not a user I/O of {PACKAGE}")
            continue
        pin = balls[site]
        info = metadata[(pin["row"], pin["col"], pin["pio"])]
        bank = info["bank"]
        if str(bank) != row["bank"]:
            errors.append(f"{port}: ball {site} is in bank {bank}, the table says {row['bank']}")
        supply = IO_TYPE_VCCIO.get(row["io_type"])
        if supply is None:
            errors.append(f"{port}: IO_TYPE {row['io_type']} has no known bank supply")
        else:
            bank_supply.setdefault(bank, {}).setdefault(supply, []).append(port)
        claimed = [site]
        if row["io_type"] == "LVDS":
            lvds.append(port)
            if bank not in LVDS_BANKS:
                errors.append(f"{port}: LVDS in bank {bank}, outside banks 2, 3, 6 and 7")
            if row["pair_role"] != "P":
                errors.append(f"{port}: LVDS port must be listed on its true (P) ball")
            true_pio = pin["pio"]
            if true_pio not in ("A", "C"):
                errors.append(f"{port}: ball {site} is PIO {true_pio}, not the true pin of a pair")
            else:
                partner = by_location.get((pin["row"], pin["col"], chr(ord(true_pio) + 1)))
                if partner is None:
                    errors.append(f"{port}: ball {site} has no bonded complement")
                elif partner != row["complement"]:
                    errors.append(f"{port}: complement of {site} is {partner}, the table says {row['complement']}")
                else:
                    claimed.append(partner)
            if row["direction"] != "in" and true_pio != "A":
                errors.append(f"{port}: LVDS output on PIO {true_pio}, true LVDS drivers are on A/B pairs only")
        elif row["pair_role"] != "single" or row["complement"]:
            errors.append(f"{port}: single-ended port with a pair role or complement")
        for ball in claimed:
            if ball in used:
                errors.append(f"{port}: ball {ball} already taken by {used[ball]}")
            used[ball] = port
    if len(lvds) != LVDS_PAIRS:
        errors.append(f"{len(lvds)} LVDS pairs in the table, the plan holds exactly {LVDS_PAIRS}")
    for bank, supplies in sorted(bank_supply.items()):
        if len(supplies) > 1:
            detail = "; ".join(f"{volts} V: {', '.join(names)}" for volts, names in sorted(supplies.items()))
            errors.append(f"bank {bank} mixes supplies ({detail})")
        if bank in LVDS_BANKS and any(table[p]["io_type"] == "LVDS" for names in supplies.values() for p in names):
            if set(supplies) != {"2.5"}:
                errors.append(f"bank {bank} holds LVDS and must run at 2.5 V")

    # TOP-LEVEL PORTS
    top, bits = ports
    for bit, direction in sorted(bits.items()):
        if bit not in table:
            errors.append(f"{top}.{bit}: top-level port has no row in the frozen table")
        elif table[bit]["direction"] != direction:
            errors.append(f"{bit}: direction {direction} in {top}, {table[bit]['direction']} in the table")
    for port in sorted(table):
        if port not in bits:
            errors.append(f"{port}: in the frozen table but not a port of {top}")

    return errors, len(table), len(lvds)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Check the LPF and the top-level ports against the frozen pin table.")
    parser.add_argument("--lpf", type=Path, default=DEFAULT_LPF)
    parser.add_argument("--pinout", type=Path, default=DEFAULT_PINOUT)
    parser.add_argument("--iodb", type=Path, default=DEFAULT_IODB)
    parser.add_argument("--netlist", type=Path, help="yosys JSON that holds the top module")
    parser.add_argument("--top", help="top module name, required with --rtl")
    parser.add_argument("--rtl", type=Path, nargs="+", help="SystemVerilog sources to read the top from")
    args = parser.parse_args(argv)

    try:
        for path in (args.lpf, args.pinout, args.iodb):
            if not path.is_file():
                raise PinoutError(f"{path}: no such file")
        if args.netlist is not None:
            if not args.netlist.is_file():
                raise PinoutError(f"{args.netlist}: no such file")
            ports = netlist_ports(args.netlist, args.top)
        elif args.rtl:
            if args.top is None:
                raise PinoutError("--rtl needs --top")
            with tempfile.TemporaryDirectory() as workdir:
                ports = netlist_ports(rtl_netlist(args.rtl, args.top, workdir), args.top)
        else:
            raise PinoutError("give the top-level ports with --netlist or with --rtl and --top")
        errors, count, pairs = check(args.lpf, args.pinout, args.iodb, ports)
    except (PinoutError, OSError, ValueError, KeyError, json.JSONDecodeError, subprocess.SubprocessError) as error:
        print(f"check_pinout: FAIL: {error}", file=sys.stderr)
        return 1

    if errors:
        for message in errors:
            print(f"check_pinout: {message}", file=sys.stderr)
        print(f"check_pinout: FAIL: {len(errors)} error(s)", file=sys.stderr)
        return 1
    print(f"check_pinout: PASS: {count} ports of {ports[0]}, {pairs} LVDS pairs, LPF matches the frozen table")
    return 0


if __name__ == "__main__":
    sys.exit(main())
