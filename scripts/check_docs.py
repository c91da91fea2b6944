#!/usr/bin/env python3
import argparse
import io
import os
import re
import subprocess
import sys

MESSAGE = re.compile(r"^(.*?):(\d*): \((WARNING|ERROR|SEVERE)/\d\) ", re.M)


def tracked_documents(root):
    # the bad cases in tests/cases must fail, so they stay out of the default set
    try:
        listing = subprocess.run(
            ["git", "-C", root, "ls-files", "-z", "--", "*.rst", ":(exclude)tests/cases/"],
            capture_output=True, check=True,
        )
    except (OSError, subprocess.CalledProcessError) as error:
        raise OSError(f"cannot list the tracked documents: {error}")
    return [os.path.join(root, name) for name in listing.stdout.decode().split("\0") if name]


def render(path, core):
    with open(path, encoding="utf-8") as source:
        text = source.read()
    stream = io.StringIO()
    settings = {
        "_disable_config": True,
        "report_level": 2,
        "halt_level": 5,
        "warning_stream": stream,
        "traceback": True,
    }
    core.publish_string(text, source_path=path, writer_name="html5", settings_overrides=settings)
    return stream.getvalue()


def main():
    parser = argparse.ArgumentParser(
        description="Renders reStructuredText documents and fails on any message of level warning or above.",
        epilog="Exit status: 0 when every document renders cleanly, 1 on a message, 2 when a document cannot be read or rendered.",
    )
    parser.add_argument("files", nargs="*", help="documents (default: every tracked .rst file outside tests/cases)")
    args = parser.parse_args()

    try:
        import docutils
        import docutils.core
    except ImportError:
        print("FAIL check-docs: the python3 module docutils is not installed")
        return 2

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    try:
        files = args.files or tracked_documents(root)
    except OSError as error:
        print(f"FAIL check-docs: {error}")
        return 2
    if not files:
        print("FAIL check-docs: no documents to render")
        return 2

    failed = []
    messages = 0
    for path in files:
        try:
            report = render(os.path.relpath(path), docutils.core)
        except (OSError, UnicodeDecodeError) as error:
            print(f"FAIL check-docs: cannot read {path}: {error}")
            return 2
        except Exception as error:
            print(f"FAIL check-docs: {path} did not render: {type(error).__name__}: {error}")
            return 2
        if report:
            print(report, end="" if report.endswith("\n") else "\n")
            failed.append(os.path.relpath(path))
            messages += max(1, len(MESSAGE.findall(report)))

    if failed:
        counted = "1 message" if messages == 1 else f"{messages} messages"
        print(f"FAIL check-docs: {counted} in {len(failed)} of {len(files)} documents ({', '.join(failed)})")
        return 1
    print(f"PASS check-docs: {len(files)} documents rendered by docutils {docutils.__version__} without a warning")
    return 0


if __name__ == "__main__":
    sys.exit(main())
