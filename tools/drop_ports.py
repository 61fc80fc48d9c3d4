import re
import sys

names = set(sys.argv[1:])
text = sys.stdin.read()


def header(match):
    ports = [port.strip() for port in match.group(2).split(",")]
    kept = [port for port in ports if port.lstrip("\\").split("[")[0] not in names]
    return f"{match.group(1)}({', '.join(kept)});"


text = re.sub(r"(module\s+\S+\s*)\(([^;]*)\);", header, text, count=1)
for name in names:
    text = re.sub(rf"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?{re.escape(name)}\s*;)", r"\1wire\2", text, flags=re.M)
sys.stdout.write(text)
