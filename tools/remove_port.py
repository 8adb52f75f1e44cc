import re
import sys


def remove_port(text, port):
    def header(match):
        names = [name.strip() for name in match.group(2).split(",")]
        return match.group(1) + ", ".join(name for name in names if name != port) + match.group(3)

    text, headers = re.subn(r"(\bmodule\s+\S+\s*\()([^;]*?)(\)\s*;)", header, text)
    text, outputs = re.subn(rf"\boutput(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;", rf"wire\1{port};", text)
    if not headers or not outputs:
        sys.exit(f"no output port {port} found")
    return text


if __name__ == "__main__":
    port, source, target = sys.argv[1:]
    with open(source) as file:
        text = file.read()
    with open(target, "w") as file:
        file.write(remove_port(text, port))
