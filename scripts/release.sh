#!/usr/bin/env bash
# Funchal-SDE release from a fresh clone: every stage to GDS, make signoff (the sign-off command and
# the own checks), the hand-off, and sign-off with the release bars, which runs beside make signoff
# on the same final database. Each step's start and exit are printed with the time; the flow's stage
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

# Every stage to GDS
step "flow: make build/flow/final.gds"
(cd "$clone" && make build/flow/final.gds) || fail "the flow, see $clone/build/flow/logs"
step "flow: done"

# Sign-off with the release bars, in the background on the same database
step "signoff run signoff/funchal.toml --release: started"
(cd "$clone" && { signoff run signoff/funchal.toml --release -j "$jobs" --out build/signoff-release \
  > build/signoff_release.log 2>&1; echo $? > build/signoff_release.rc; }) &
release_pid=$!

# make signoff: the flow is up to date, so this is the sign-off command on every check and the own checks
step "make signoff: started"
(cd "$clone" && SIGNOFF_JOBS=$jobs make signoff)
signoff_rc=$?
step "make signoff: exit $signoff_rc"

step "make handoff: started"
(cd "$clone" && make -k handoff RUN="$run" IR_DIR=build/signoff/funchal/ir)
handoff_rc=$?
step "make handoff: exit $handoff_rc"

wait "$release_pid"
release_rc=$(cat "$clone/build/signoff_release.rc" 2> /dev/null || echo missing)
step "signoff --release: exit $release_rc, $(tail -1 "$clone/build/signoff_release.log")"

[ "$signoff_rc" = 0 ] || fail "make signoff, see $clone/build/full_signoff_*.log"
[ "$handoff_rc" = 0 ] || fail "make handoff, see $clone/build/flow/views"
[ "$release_rc" = 0 ] && grep -q '^SIGNOFF PASS' "$clone/build/signoff_release.log" \
  || fail "sign-off with the release bars, see $clone/build/signoff_release.log"

git tag -a "$tag" -m "Funchal-SDE $version: commit $commit, signed off with the release bars; views in $clone/build/flow/views" "$commit" \
  || fail "git tag"
step "PASS, tag $tag on $commit"
exit 0
