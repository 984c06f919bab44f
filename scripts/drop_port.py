#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--port", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    text = open(args.source).read()
    header = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(args.top), text, re.S)
    if not header:
        print(f"drop_port: no module {args.top} in {args.source}")
        return 1
    ports = [port.strip() for port in header.group(1).split(",")]
    if args.port not in ports:
        print(f"drop_port: {args.top} has no port {args.port}")
        return 1
    ports.remove(args.port)
    text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]

    # The port becomes a plain net, so its drivers stay and nothing reads it.
    declaration = re.compile(r"^(\s*)output(\s+\[[^\]]+\])?\s+%s\s*;" % re.escape(args.port), re.M)
    text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2) or ''} {args.port};", text, count=1)
    if count != 1:
        print(f"drop_port: no output declaration of {args.port}")
        return 1
    open(args.target, "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
