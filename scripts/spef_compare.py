"""Compare the parasitics of two SPEF files of one design, net by net.

Usage: spef_compare.py EXTRACTED.spef ESTIMATED.spef

Prints, over the signal nets that both files hold, the ratio of total
capacitance and of summed resistance of the first file to the second, for
all nets and for nets above 10 fF in the second. It stops on a unit or a
line of a net's sections that it does not read, and on a file with no net.
"""
import sys

CAP_UNITS = {"PF": 1e3, "FF": 1.0}
RES_UNITS = {"OHM": 1.0, "KOHM": 1e3}


def fail(message):
    print(f"spef_compare: FAIL, {message}")
    sys.exit(1)


def read(path):
    names = {}
    nets = {}
    net = None
    section = None
    cap_scale = res_scale = None
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            key = words[0]
            if key == "*C_UNIT":
                unit = words[2].upper()
                if unit not in CAP_UNITS:
                    fail(f"line {number} of {path}: capacitance unit {words[2]} not understood")
                cap_scale = float(words[1]) * CAP_UNITS[unit]
            elif key == "*R_UNIT":
                unit = words[2].upper()
                if unit not in RES_UNITS:
                    fail(f"line {number} of {path}: resistance unit {words[2]} not understood")
                res_scale = float(words[1]) * RES_UNITS[unit]
            elif key == "*NAME_MAP":
                section = "map"
            elif key == "*PORTS":
                section = "ports"
            elif section == "ports" and not key.startswith("*") and len(words) in (2, 3):
                continue
            elif key == "*D_NET":
                if cap_scale is None or res_scale is None:
                    fail(f"line {number} of {path}: a net before the units")
                net = names.get(words[1], words[1])
                nets[net] = [float(words[2]) * cap_scale, 0.0]
                section = "net"
            elif key in ("*CONN", "*CAP"):
                section = key
            elif key == "*RES":
                section = "res"
            elif key == "*END":
                net = None
                section = None
            elif section == "map" and len(words) == 2 and key.startswith("*"):
                names[key] = words[1]
            elif section == "res":
                if len(words) != 4:
                    fail(f"line {number} of {path} not understood")
                nets[net][1] += float(words[3]) * res_scale
            elif section in ("*CONN", "*CAP"):
                continue
            elif key.startswith("*") and section in (None, "map", "ports"):
                section = None
            else:
                fail(f"line {number} of {path} not understood")
    if not nets:
        fail(f"{path} holds no net")
    return nets


def main():
    if len(sys.argv) != 3:
        fail("usage: spef_compare.py EXTRACTED.spef ESTIMATED.spef")
    first, second = sys.argv[1], sys.argv[2]
    a = read(first)
    b = read(second)
    common = [n for n in a if n in b and a[n][0] > 0 and b[n][0] > 0 and n not in ("VDD", "VSS")]
    if not common:
        fail("the two files share no net")
    def ratio(nets, index):
        return sum(a[n][index] for n in nets) / sum(b[n][index] for n in nets)
    print(f"nets compared: {len(common)} of {len(a)} and {len(b)}")
    print(f"capacitance ratio, all nets: {ratio(common, 0):.3f}")
    print(f"resistance ratio, all nets: {ratio(common, 1):.3f}")
    ratios = sorted(a[n][0] / b[n][0] for n in common if b[n][0] > 1.0)
    def quantile(p):
        return ratios[int(p * (len(ratios) - 1))]
    print(f"capacitance ratio of each net above 1 fF: median {quantile(0.5):.3f}, "
          f"10th percentile {quantile(0.1):.3f}, 90th percentile {quantile(0.9):.3f}")
    large = [n for n in common if b[n][0] > 10.0]
    if large:
        print(f"nets above 10 fF: {len(large)}, capacitance ratio {ratio(large, 0):.3f}, "
              f"resistance ratio {ratio(large, 1):.3f}")


if __name__ == "__main__":
    main()
