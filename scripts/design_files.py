# Shared reading of the netlists, the cell library and the design description

import json
import re
import sys

from liberty import Library, LibertyError
from netlist import Netlist, NetlistError


class CheckError(Exception):
    pass


def progress(tag, text):
    print(f"{tag}: {text}", flush=True)


def fail(tag, title, text):
    print(f"{tag}: {text}", flush=True)
    print(f"{title} FAIL", flush=True)
    sys.exit(1)


def read_library(tag, paths):
    library = Library()
    for path in paths:
        try:
            count = library.read(path)
        except LibertyError as error:
            raise CheckError(str(error))
        progress(tag, f"read {count} cells from {path}")
    return library


def read_netlists(tag, paths):
    netlist = Netlist()
    for path in paths:
        try:
            modules = netlist.read(path)
        except NetlistError as error:
            raise CheckError(str(error))
        progress(tag, f"read module {', '.join(modules)} from {path}")
    return netlist


def pin_direction_of(library, netlist):
    def direction(instance, pin):
        if instance.master in netlist.modules:
            return netlist.modules[instance.master].directions.get(pin)
        if instance.master in library:
            found = library[instance.master].pins.get(pin)
            if found is None:
                return None
            return "input" if found.direction == "input" else "output"
        raise CheckError(f"{instance.name} is an instance of {instance.master}, which neither a netlist "
                         f"nor the cell library defines")
    return direction


def index_netlists(library, netlist):
    direction = pin_direction_of(library, netlist)
    for module in netlist.modules.values():
        try:
            module.index(direction)
        except NetlistError as error:
            raise CheckError(str(error))


def read_design(path):
    """Clock ports and reset ports with their active level, from a design description."""
    try:
        with open(path) as handle:
            design = json.load(handle)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise CheckError(f"cannot parse {path}: {error}")
    try:
        clocks = [clock["port"] for clock in design["clocks"]]
        resets = [design["reset"]] + list(design.get("more_resets") or [])
        levels = {reset["port"]: reset["active"] for reset in resets}
    except (KeyError, TypeError):
        raise CheckError(f"{path} lacks the clocks or the reset")
    if not clocks:
        raise CheckError(f"{path} names no clock")
    return design.get("top"), clocks, levels


def wrapper_gates(wrapper_path, sources):
    """The clock gate cell of the wrapper, its instance name and the wrapper's instance names."""
    try:
        with open(wrapper_path) as handle:
            wrapper = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {wrapper_path}: {error.strerror}")
    module = re.search(r"\bmodule\s+(\w+)", wrapper)
    cell = re.search(r"\b(sg13g2_\w+)\s+(\w+)\s*\(", wrapper)
    if not module or not cell:
        raise CheckError(f"{wrapper_path} holds no module with a kit cell")
    names = set()
    for path in sources:
        try:
            with open(path) as handle:
                text = re.sub(r"//[^\n]*", "", handle.read())
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error.strerror}")
        pattern = rf"\b{module.group(1)}\s+(?:#\s*\(.*?\)\s*)?(\w+)\s*\("
        names.update(re.findall(pattern, text, flags=re.S))
    return module.group(1), cell.group(1), cell.group(2), names
