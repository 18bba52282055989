# ----------------------------------------------------------------------
# handoff_stamp.py
# Commit and run marks of the hand-off views
# ----------------------------------------------------------------------

import argparse
import hashlib
import os
import shutil
import subprocess
import sys

# Comment syntax by view kind
COMMENTS = {
    ".lef": ("# ", ""),
    ".sdc": ("# ", ""),
    ".lib": ("/* ", " */"),
    ".v": ("// ", ""),
    ".spef": ("// ", ""),
}

TEXT_VIEWS = tuple(COMMENTS)


def git(*words):
    return subprocess.run(["git", *words], check=True, capture_output=True,
                          text=True).stdout.strip()


def release(run):
    commit = git("rev-parse", "HEAD")
    tree = "modified" if git("status", "--porcelain") else "clean"
    return commit, run, tree


def mark_line(path, commit, run, tree):
    start, end = COMMENTS[os.path.splitext(path)[1]]
    return f"{start}Terek-CPK hand-off view: commit {commit}, run {run}, tree {tree}{end}\n"


def note_line(path, note):
    start, end = COMMENTS[os.path.splitext(path)[1]]
    return f"{start}{note}{end}\n"


def write_marked(source, target, lines):
    """Writes the mark lines, then the source, to target."""
    partial = target + ".new"
    with open(source, "rb") as reader, open(partial, "wb") as writer:
        for line in lines:
            writer.write(line.encode())
        shutil.copyfileobj(reader, writer, 16 << 20)
    os.replace(partial, target)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as reader:
        for block in iter(lambda: reader.read(16 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Commit and run marks of the hand-off views")
    parser.add_argument("--run", required=True)
    commands = parser.add_subparsers(dest="command", required=True)
    mark = commands.add_parser("mark", help="mark views in place")
    mark.add_argument("views", nargs="+")
    copy = commands.add_parser("copy", help="copy a file as a marked view")
    copy.add_argument("--note", default="")
    copy.add_argument("source")
    copy.add_argument("view")
    manifest = commands.add_parser("manifest", help="list the views and their hashes")
    manifest.add_argument("folder")
    arguments = parser.parse_args()

    commit, run, tree = release(arguments.run)
    if arguments.command == "mark":
        for view in arguments.views:
            write_marked(view, view, [mark_line(view, commit, run, tree)])
            print(f"marked {view}")
    elif arguments.command == "copy":
        lines = [mark_line(arguments.view, commit, run, tree)]
        if arguments.note:
            lines.append(note_line(arguments.view, arguments.note))
        write_marked(arguments.source, arguments.view, lines)
        print(f"marked {arguments.view}")
    else:
        views = []
        for level in sorted(os.listdir(arguments.folder)):
            folder = os.path.join(arguments.folder, level)
            if not os.path.isdir(folder):
                continue
            for name in sorted(os.listdir(folder)):
                if name.endswith(TEXT_VIEWS + (".gds",)):
                    views.append(f"{level}/{name}")
        if not views:
            sys.exit(f"no views in {arguments.folder}")
        with open(os.path.join(arguments.folder, "manifest.txt"), "w") as writer:
            writer.write("# Terek-CPK hand-off manifest\n")
            writer.write(f"commit  {commit}\nrun     {run}\ntree    {tree}\n")
            for view in views:
                writer.write(f"sha256  {sha256(os.path.join(arguments.folder, view))}  {view}\n")
        print(f"manifest: {len(views)} views, commit {commit}, run {run}, tree {tree}")


if __name__ == "__main__":
    main()
