#!/usr/bin/env bash
# Funchal-SDE release from a fresh clone: every stage to GDS, make signoff with the release bars (the
# sign-off command with --release, and the own checks), and the hand-off of the final database. Each step's start and exit are printed with the time; the flow's stage
# times are in build/flow/reports/runtimes.txt of the clone. The tag is made only on SIGNOFF PASS
# with the release bars and every other step passing.
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${SIGNOFF_JOBS:-6}

fail() {
  echo "release: FAIL, $1"
  exit 1
}

step() {
  echo "release: $(date -u '+%Y-%m-%d %H:%M:%S') $*"
}

version=${1:-}
[ -n "$version" ] || fail "no version given, as in make release VERSION=1.0"
tag=v$version
run=release-$version

# Release only committed work, once
[ -z "$(git status --porcelain --untracked-files=no)" ] || fail "the work tree has uncommitted changes"
! git rev-parse -q --verify "refs/tags/$tag" > /dev/null || fail "tag $tag exists"
commit=$(git rev-parse HEAD)

# Clone the commit beside this checkout, so that sign-off's lock check finds the same surroundings, into
# a folder of its own whose build folder starts empty. RELEASE_BUILD, if given, is an empty folder
# (under /var/cache, say) that the clone's build/ links to.
clone=${RELEASE_DIR:-$(dirname "$PWD")/funchal-$run}

# Resume a release that a session's end stopped: the flow takes longer than a session on a slow
# machine, and make keeps every stage whose inputs are unchanged. The clone must stand at this commit.
if [ "${RELEASE_RESUME:-0}" = 1 ]; then
  [ -d "$clone/.git" ] || fail "no clone at $clone to resume"
  [ "$(git -C "$clone" rev-parse HEAD)" = "$commit" ] || fail "$clone is not at commit $commit"
  [ -z "$(git -C "$clone" status --porcelain --untracked-files=no)" ] || fail "$clone has uncommitted changes"
  [ -d "$clone/build/flow" ] || fail "$clone/build/flow is missing, so there is nothing to resume"
  step "$tag from commit $commit in $clone, resumed, sign-off on $jobs jobs"
else
  [ ! -e "$clone" ] || fail "$clone exists"
  git clone -q --no-local . "$clone" || fail "git clone"
  git -C "$clone" checkout -q "$commit" || fail "checkout of $commit"
  if [ -n "${RELEASE_BUILD:-}" ]; then
    mkdir -p "$RELEASE_BUILD" || fail "mkdir $RELEASE_BUILD"
    [ -z "$(ls -A "$RELEASE_BUILD")" ] || fail "$RELEASE_BUILD is not empty"
    ln -s "$RELEASE_BUILD" "$clone/build" || fail "link $clone/build"
  fi
  mkdir -p "$clone/build"
  step "$tag from commit $commit in $clone, sign-off on $jobs jobs"
fi

# Every stage to GDS
step "flow: make build/flow/final.gds"
(cd "$clone" && make build/flow/final.gds) || fail "the flow, see $clone/build/flow/logs"
step "flow: done"

# make signoff with the release bars: one sign-off run (--release, into build/signoff-release) and the
# own checks on its folders. Release 1.0 ran a plain make signoff and the release bars side by side,
# and the kernel killed the plain run's sign-off process for want of memory (13 GB resident, two
# sets of decks beside it on 48 GB); the release bars judge every check that the plain run does.
step "make signoff SIGNOFF_RELEASE=1: started"
(cd "$clone" && SIGNOFF_RELEASE=1 SIGNOFF_JOBS=$jobs make signoff)
signoff_rc=$?
step "make signoff: exit $signoff_rc, $(tail -1 "$clone/build/full_signoff_signoff.log")"

step "make handoff: started"
(cd "$clone" && make -k handoff RUN="$run" IR_DIR=build/signoff-release/ir)
handoff_rc=$?
step "make handoff: exit $handoff_rc"

[ "$signoff_rc" = 0 ] || fail "make signoff, see $clone/build/full_signoff_*.log"
[ "$handoff_rc" = 0 ] || fail "make handoff, see $clone/build/flow/views"
grep -q '^SIGNOFF PASS' "$clone/build/full_signoff_signoff.log" \
  || fail "sign-off with the release bars, see $clone/build/full_signoff_signoff.log"

git tag -a "$tag" -m "Funchal-SDE $version: commit $commit, signed off with the release bars; views in $clone/build/flow/views" "$commit" \
  || fail "git tag"
step "PASS, tag $tag on $commit"
exit 0
