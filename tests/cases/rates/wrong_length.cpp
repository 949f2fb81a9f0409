// expect: length 65 against 66
const Stack STACKS[] = {
    {"walk_66", 65, 13, 27.00},
};
