"""Copy of a netlist in which the top module has lost some of its output ports.

usage: remove_ports.py IN.v OUT.v TOP PORT...

Each removed port becomes a wire, so the cells that drove it stay as they are.
"""

import re
import sys


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__.strip())
    source, target, top, *ports = sys.argv[1:]
    text = open(source).read()
    module = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not module:
        sys.exit(f"remove_ports.py: no module {top} in {source}")
    names = [name.strip() for name in module[1].split(",")]
    body = module[2]
    for port in ports:
        if port not in names:
            sys.exit(f"remove_ports.py: {top} in {source} has no port {port}")
        names.remove(port)
        body, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;",
                              rf"\1wire\g<2>{port};", body, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"remove_ports.py: no output declaration of {port} in {top}")
    header = f"module {top}(" + ", ".join(names) + ");"
    text = text[:module.start()] + header + body + "endmodule" + text[module.end():]
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
