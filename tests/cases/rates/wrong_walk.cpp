// expect: walk 12 against 13
const Stack STACKS[] = {
    {"walk_66", 66, 12, 27.00},
};
